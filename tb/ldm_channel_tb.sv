module ldm_channel_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ldm_pkg::*;

  localparam string CASES = "tests/cases/channel";

  localparam int CELL_SPACE = 65536;
  localparam int BEAT_SPACE = 32768;
  localparam int BLOCK_IDS = 32;
  localparam int BLOCK_WORDS = 8;
  localparam int CONFIG_WORDS = 32;
  localparam int CONFIG_SPACE = 16 * CONFIG_WORDS;
  localparam int PLAN_SPACE = 64;
  localparam int RUN_BLOCKS = 32;
  localparam int RUN_LOADS = 16;

  localparam int PLAN_END = 0;
  localparam int PLAN_BLOCK = 1;
  localparam int PLAN_LOAD = 2;
  localparam int PLAN_RESET = 3;

  localparam int LOAD_WRITES = CFG_WORDS + 2;
  localparam logic [4:0] CFG_IGNORED = 5'd26;

  localparam int START_RESET_CYCLES = 10;
  localparam int RESET_CYCLES = 6;
  localparam int RESET_WRITES = 10;
  localparam int LOAD_SETTLE = 8;
  localparam int READY_SETTLE = 4;
  localparam int MARK_WINDOW = 32;
  localparam int FULL_HOLD = 1000;
  localparam int HOLD_STEPS = 10;
  localparam int HOLD_BEATS [HOLD_STEPS] = '{48, 32, 20, 12, 8, 6, 4, 3, 2, 1};
  localparam int HOLD_CYCLES = 300;
  localparam int DRAIN_CYCLES = 100;
  localparam int STALL_LIMIT = 50000;
  localparam int CYCLE_LIMIT = 1500000;
  localparam int LATENCY_LIMIT = 18;
  localparam int REPORT_LIMIT = 20;

  // clock and reset
  real period_ns;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;

  // partition ports
  logic [31:0] cell_data = '0;
  logic cell_valid = 1'b0;
  logic cell_ready;
  logic [47:0] core_llr_data;
  logic core_llr_bank;
  logic core_llr_valid;
  logic core_llr_ready = 1'b0;
  logic [47:0] enh_llr_data;
  logic enh_llr_valid;
  logic enh_llr_ready = 1'b0;
  logic [3:0] tuple_bits = '0;
  logic tuple_valid = 1'b0;
  logic tuple_credit;
  logic cfg_valid = 1'b0;
  logic [4:0] cfg_addr = '0;
  logic [23:0] cfg_data = '0;
  logic cfg_ready;
  logic mark_error;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ldm_channel dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cell_data(cell_data),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .core_llr_data(core_llr_data),
    .core_llr_bank(core_llr_bank),
    .core_llr_valid(core_llr_valid),
    .core_llr_ready(core_llr_ready),
    .enh_llr_data(enh_llr_data),
    .enh_llr_valid(enh_llr_valid),
    .enh_llr_ready(enh_llr_ready),
    .tuple_bits(tuple_bits),
    .tuple_valid(tuple_valid),
    .tuple_credit(tuple_credit),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready),
    .mark_error(mark_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [31:0] cells [CELL_SPACE];
  logic [3:0] tuples [CELL_SPACE];
  logic [47:0] core_expected [BEAT_SPACE];
  logic [47:0] enh_expected [CELL_SPACE];
  logic [23:0] configs [CONFIG_SPACE];
  logic [31:0] block_table [BLOCK_IDS * BLOCK_WORDS];
  logic [31:0] plan [PLAN_SPACE];

  int cell_block [CELL_SPACE];
  int tuple_block [CELL_SPACE];
  int core_block [BEAT_SPACE];
  int enh_block [CELL_SPACE];
  int tuple_cycle [CELL_SPACE];

  // blocks of the run, in plan order
  int blocks;
  int block_cell_start [RUN_BLOCKS];
  int block_cells [RUN_BLOCKS];
  int block_tuple_start [RUN_BLOCKS];
  int block_tuples [RUN_BLOCKS];
  int block_core_start [RUN_BLOCKS];
  int block_core_beats [RUN_BLOCKS];
  int block_enh_start [RUN_BLOCKS];
  int block_enh_beats [RUN_BLOCKS];
  int block_core_bits [RUN_BLOCKS];
  int block_enh_bits [RUN_BLOCKS];
  int block_bank [RUN_BLOCKS];
  int block_marks [RUN_BLOCKS];
  bit block_wait [RUN_BLOCKS];
  bit block_started [RUN_BLOCKS];
  int block_last_cell_cycle [RUN_BLOCKS];
  int block_core_done_cycle [RUN_BLOCKS];
  int block_latency [RUN_BLOCKS];
  int enh_shown_cycle;

  // loads of the run
  int loads;
  int load_config [RUN_LOADS];
  int load_start [RUN_LOADS];
  int load_deadline [RUN_LOADS];
  int load_phase [RUN_LOADS];

  // phases, split by a core reset
  int phases;
  int phase_cell_start [2];
  int phase_cell_end [2];
  int phase_tuple_start [2];
  int phase_tuple_end [2];
  int phase_core_start [2];
  int phase_core_end [2];
  int phase_enh_start [2];
  int phase_enh_end [2];
  int phase_load_start [2];
  int phase_load_end [2];
  int phase_block_start [2];
  int phase_block_end [2];

  string test;
  int errors;
  int cycle;
  int phase;
  int last_progress;
  bit finished;

  // run state
  int cell_ptr;
  int core_ptr;
  int enh_ptr;
  int tuple_ptr;
  int load_ptr;
  int credits;
  int outstanding;
  int last_cell_cycle;
  int cell_gap;

  bit load_busy;
  int load_write;
  int load_done_cycle;
  int loads_written;
  bit applied;
  int input_bank;
  bit pending;
  int pending_bank;
  int load_written_cycle;
  int switch_cycle;
  bit inside_block;

  int reset_count;
  int release_cycle;
  bit cfg_ready_seen;

  bit core_held;
  logic [48:0] core_held_beat;
  bit enh_held;
  logic [47:0] enh_held_beat;
  bit mark_previous;
  int mark_next;

  int worst_latency;
  int group_left;
  int group_beat;

  int full_low;
  bit full_checked;

  int hold_step;
  int hold_left;
  int core_stall_left;
  int enh_stall_left;
  int tuple_delay;

  int drain_left;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // scan chain ends in functional mode
  // scan_out must stay zero while scan_en is low, on the final netlist too, because the functional
  // constraints cut those paths and rely on scan_en gating every chain end
  always @(posedge core_clk) begin
    if (core_rst_n && !scan_en && scan_out !== 8'd0)
      fail($sformatf("scan_out %b while scan_en is low", scan_out));
  end

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int cells_per_beat(int bits);
    return bits == 2 ? 4 : bits == 4 ? 2 : 1;
  endfunction

  function automatic int beat_cells(int b, int beat, int bits);
    int per_beat = cells_per_beat(bits);
    return min_int(per_beat, block_cells[b] - beat * per_beat);
  endfunction

  function automatic logic [4:0] write_address(int n);
    if (n < CFG_WORDS)
      return 5'(n);
    return n == CFG_WORDS ? CFG_IGNORED : CFG_LOAD;
  endfunction

  // reading the vectors
  task automatic add_block(logic [31:0] entry);
    int id = int'(entry[7:0]);
    int b = blocks;
    int cell_base = phase_cell_end[phase];
    int tuple_base = phase_tuple_end[phase];
    int core_base = phase_core_end[phase];
    int enh_base = phase_enh_end[phase];
    string stem = $sformatf("%s/blocks/block%02d", CASES, id);

    block_cells[b] = int'(block_table[id * BLOCK_WORDS]);
    block_tuples[b] = int'(block_table[id * BLOCK_WORDS + 1]);
    block_core_beats[b] = int'(block_table[id * BLOCK_WORDS + 2]);
    block_enh_beats[b] = int'(block_table[id * BLOCK_WORDS + 3]);
    block_core_bits[b] = int'(block_table[id * BLOCK_WORDS + 4]);
    block_enh_bits[b] = int'(block_table[id * BLOCK_WORDS + 5]);
    block_marks[b] = int'(block_table[id * BLOCK_WORDS + 6]);
    block_bank[b] = int'(entry[8]);
    block_wait[b] = entry[9];
    block_cell_start[b] = cell_base;
    block_tuple_start[b] = tuple_base;
    block_core_start[b] = core_base;
    block_enh_start[b] = enh_base;
    if (block_cells[b] == 0)
      $fatal(1, "block %0d has no cells in %s/blocks.hex", id, CASES);

    $readmemh({stem, "_cells.hex"}, cells, cell_base);
    if (block_tuples[b] > 0) begin
      $readmemh({stem, "_tuples.hex"}, tuples, tuple_base);
      $readmemh({stem, "_core.hex"}, core_expected, core_base);
      $readmemh({stem, "_enh.hex"}, enh_expected, enh_base);
    end
    for (int n = 0; n < block_cells[b]; n++)
      cell_block[cell_base + n] = b;
    for (int n = 0; n < block_tuples[b]; n++)
      tuple_block[tuple_base + n] = b;
    for (int n = 0; n < block_core_beats[b]; n++)
      core_block[core_base + n] = b;
    for (int n = 0; n < block_enh_beats[b]; n++)
      enh_block[enh_base + n] = b;

    for (int l = phase_load_start[phase]; l < loads; l++)
      if (load_deadline[l] < 0)
        load_deadline[l] = cell_base;

    phase_cell_end[phase] += block_cells[b];
    phase_tuple_end[phase] += block_tuples[b];
    phase_core_end[phase] += block_core_beats[b];
    phase_enh_end[phase] += block_enh_beats[b];
    blocks++;
    phase_block_end[phase] = blocks;
  endtask

  task automatic add_load(logic [31:0] entry);
    load_config[loads] = int'(entry[7:0]);
    load_start[loads] = phase_cell_start[phase] + int'(entry[27:8]);
    load_deadline[loads] = -1;
    load_phase[loads] = phase;
    loads++;
    phase_load_end[phase] = loads;
  endtask

  task automatic start_phase(int p);
    phase = p;
    phase_cell_start[p] = p == 0 ? 0 : phase_cell_end[p - 1];
    phase_tuple_start[p] = p == 0 ? 0 : phase_tuple_end[p - 1];
    phase_core_start[p] = p == 0 ? 0 : phase_core_end[p - 1];
    phase_enh_start[p] = p == 0 ? 0 : phase_enh_end[p - 1];
    phase_load_start[p] = loads;
    phase_block_start[p] = blocks;
    phase_cell_end[p] = phase_cell_start[p];
    phase_tuple_end[p] = phase_tuple_start[p];
    phase_core_end[p] = phase_core_start[p];
    phase_enh_end[p] = phase_enh_start[p];
    phase_load_end[p] = loads;
    phase_block_end[p] = blocks;
  endtask

  task automatic read_cases();
    $readmemh({CASES, "/configs.hex"}, configs);
    $readmemh({CASES, "/blocks.hex"}, block_table);
    $readmemh({CASES, "/plans/", test, ".hex"}, plan);
    for (int n = 0; n < CELL_SPACE; n++)
      tuple_cycle[n] = -1;

    start_phase(0);
    for (int n = 0; n < PLAN_SPACE; n++) begin
      int kind = int'(plan[n][31:28]);
      if (kind == PLAN_END)
        break;
      if (kind == PLAN_BLOCK)
        add_block(plan[n]);
      else if (kind == PLAN_LOAD)
        add_load(plan[n]);
      else if (kind == PLAN_RESET)
        start_phase(phase + 1);
      else
        $fatal(1, "unknown plan entry %h in %s", plan[n], test);
    end
    phases = phase + 1;
    for (int l = 0; l < loads; l++)
      if (load_deadline[l] < 0)
        load_deadline[l] = phase_cell_end[load_phase[l]];
    if (blocks == 0)
      $fatal(1, "no plan for +test=%s in %s/plans", test, CASES);
  endtask

  task automatic enter_phase(int p);
    phase = p;
    cell_ptr = phase_cell_start[p];
    core_ptr = phase_core_start[p];
    enh_ptr = phase_enh_start[p];
    tuple_ptr = phase_tuple_start[p];
    load_ptr = phase_load_start[p];
    credits = TUPLE_CREDITS;
    outstanding = 0;
    last_cell_cycle = cycle;
    cell_gap = 1;
    load_busy = 1'b0;
    load_write = 0;
    load_done_cycle = cycle - LOAD_SETTLE;
    loads_written = 0;
    applied = 1'b0;
    input_bank = 0;
    pending = 1'b0;
    inside_block = 1'b0;
    core_held = 1'b0;
    enh_held = 1'b0;
    group_left = 0;
    group_beat = -1;
    tuple_delay = 0;
    mark_previous = 1'b0;
    mark_next = next_marked(phase_block_start[p]);
  endtask

  // every variable is set here because gate-level runs start them at random values
  task automatic clear_state();
    errors = 0;
    cycle = 0;
    phase = 0;
    last_progress = 0;
    finished = 1'b0;
    blocks = 0;
    loads = 0;
    phases = 0;
    reset_count = 0;
    release_cycle = 0;
    cfg_ready_seen = 1'b1;
    worst_latency = 0;
    full_low = 0;
    full_checked = 1'b0;
    hold_step = 0;
    hold_left = 0;
    core_stall_left = 0;
    enh_stall_left = 0;
    drain_left = 0;
    switch_cycle = 0;
    load_written_cycle = 0;
    pending_bank = 0;
    core_held_beat = '0;
    enh_held_beat = '0;
    for (int b = 0; b < RUN_BLOCKS; b++) begin
      block_started[b] = 1'b0;
      block_last_cell_cycle[b] = 0;
      block_core_done_cycle[b] = 0;
      block_latency[b] = 0;
      block_marks[b] = 0;
      block_wait[b] = 1'b0;
    end
    for (int n = 0; n < PLAN_SPACE; n++)
      plan[n] = '0;
  endtask

  initial begin
    clear_state();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
    end
    period_ns = 11.574;
    void'($value$plusargs("period_ns=%f", period_ns));
    read_cases();
    enter_phase(0);
    $display("run %s: %0d blocks, %0d cells, %0d core beats, %0d enhanced beats, %0d loads, period %0.3f ns",
             test, blocks, phase_cell_end[phases - 1], phase_core_end[phases - 1],
             phase_enh_end[phases - 1], loads, period_ns);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // transfers at this edge
  task automatic take_cell();
    int b = cell_block[cell_ptr];
    bit real_block = block_tuples[b] > 0;

    if (cycle - last_cell_cycle < 2)
      fail("cells taken less than two cycles apart");
    if (real_block && cell_ptr == block_cell_start[b]) begin
      block_started[b] = 1'b1;
      if (pending) begin
        input_bank = pending_bank;
        pending = 1'b0;
        switch_cycle = cycle;
        $display("cycle %0d: bank %0d takes over at block %0d", cycle, input_bank, b);
      end
      if (block_bank[b] != input_bank)
        $fatal(1, "plan gives bank %0d to block %0d, the load order gives %0d", block_bank[b], b, input_bank);
    end
    if (real_block)
      inside_block = cell_ptr != block_cell_start[b] + block_cells[b] - 1;
    if (cell_ptr == block_cell_start[b] + block_cells[b] - 1)
      block_last_cell_cycle[b] = cycle;
    last_cell_cycle = cycle;
    cell_ptr++;
  endtask

  task automatic take_core_beat();
    int b;
    int beat;
    int used;

    if (core_ptr >= phase_core_end[phase]) begin
      fail($sformatf("core beat %h beyond the %0d expected", core_llr_data, phase_core_end[phase] - phase_core_start[phase]));
      return;
    end
    b = core_block[core_ptr];
    beat = core_ptr - block_core_start[b];
    used = beat_cells(b, beat, block_core_bits[b]) * block_core_bits[b];
    if (used < 8 && (core_llr_data >> (6 * used)) != 0)
      fail($sformatf("core beat %0d of block %0d has nonzero unused lanes: %h", beat, b, core_llr_data));
    if (core_llr_data != core_expected[core_ptr] || core_llr_bank != block_bank[b][0])
      fail($sformatf("core beat %0d of block %0d: expected %h bank %0d, got %h bank %0d",
                     beat, b, core_expected[core_ptr], block_bank[b], core_llr_data, core_llr_bank));
    if (beat == block_core_beats[b] - 1)
      block_core_done_cycle[b] = cycle;
    core_ptr++;
  endtask

  task automatic take_enh_beat();
    int b;
    int beat;
    int count;
    int used;

    if (enh_ptr >= phase_enh_end[phase]) begin
      fail($sformatf("enhanced beat %h beyond the %0d expected", enh_llr_data, phase_enh_end[phase] - phase_enh_start[phase]));
      return;
    end
    b = enh_block[enh_ptr];
    beat = enh_ptr - block_enh_start[b];
    count = beat_cells(b, beat, block_enh_bits[b]);
    used = count * block_enh_bits[b];
    if (used < 8 && (enh_llr_data >> (6 * used)) != 0)
      fail($sformatf("enhanced beat %0d of block %0d has nonzero unused lanes: %h", beat, b, enh_llr_data));
    if (enh_llr_data != enh_expected[enh_ptr])
      fail($sformatf("enhanced beat %0d of block %0d: expected %h, got %h", beat, b, enh_expected[enh_ptr], enh_llr_data));

    for (int c = 0; c < count; c++) begin
      int t = block_tuple_start[b] + beat * cells_per_beat(block_enh_bits[b]) + c;
      if (tuple_cycle[t] < 0 || t >= tuple_ptr)
        fail($sformatf("enhanced beat %0d of block %0d left before the tuple of its cell %0d", beat, b, t - block_tuple_start[b]));
      else if (enh_shown_cycle - tuple_cycle[t] > block_latency[b])
        block_latency[b] = enh_shown_cycle - tuple_cycle[t];
    end
    enh_ptr++;
  endtask

  task automatic load_written();
    int bank;

    loads_written++;
    applied = 1'b1;
    bank = loads_written % 2;
    if (inside_block) begin
      pending = 1'b1;
      pending_bank = bank;
      load_written_cycle = cycle;
    end else begin
      input_bank = bank;
      switch_cycle = cycle;
    end
    if (pending)
      $display("cycle %0d: load of bank %0d written after %0d cells, waiting for the next block", cycle, bank,
               cell_ptr - phase_cell_start[phase]);
    else
      $display("cycle %0d: load of bank %0d written after %0d cells", cycle, bank, cell_ptr - phase_cell_start[phase]);
  endtask

  function automatic int next_marked(int from);
    int b = from;
    while (b < phase_block_end[phase] && block_marks[b] == 0)
      b++;
    return b;
  endfunction

  task automatic take_mark();
    int b = mark_next;

    if (mark_previous)
      fail("mark_error high for more than one cycle");
    if (b < phase_block_end[phase] && block_started[b] &&
        (block_last_cell_cycle[b] == 0 || cycle - block_last_cell_cycle[b] <= MARK_WINDOW))
      mark_next = next_marked(b + 1);
    else
      fail("mark_error pulse with no block whose marks disagree");
  endtask

  function automatic bit idle_bank_in_use();
    for (int b = phase_block_start[phase]; b < phase_block_end[phase]; b++)
      if (block_started[b] && block_tuples[b] > 0 && block_bank[b] != input_bank &&
          tuple_ptr < block_tuple_start[b] + block_tuples[b])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic observe();
    if (cell_valid && cell_ready) begin
      take_cell();
      last_progress = cycle;
    end

    if (core_held && (!core_llr_valid || {core_llr_bank, core_llr_data} != core_held_beat))
      fail("core beat changed or dropped before it was taken");
    if (core_llr_valid && core_llr_ready) begin
      take_core_beat();
      last_progress = cycle;
    end
    core_held = core_llr_valid && !core_llr_ready;
    core_held_beat = {core_llr_bank, core_llr_data};

    if (enh_held && (!enh_llr_valid || enh_llr_data != enh_held_beat))
      fail("enhanced beat changed or dropped before it was taken");

    // the beat left the partition at the edge before it was first seen valid
    if (enh_llr_valid && !enh_held)
      enh_shown_cycle = cycle - 1;
    if (enh_llr_valid && enh_llr_ready) begin
      take_enh_beat();
      last_progress = cycle;
    end
    enh_held = enh_llr_valid && !enh_llr_ready;
    enh_held_beat = enh_llr_data;

    if (outstanding > TUPLE_CREDITS)
      fail("tuple sent without a credit");
    if (tuple_credit) begin
      credits++;
      outstanding--;
      if (outstanding < 0)
        fail("tuple_credit pulse with no tuple in the FIFO");
    end

    if (cfg_valid && !cfg_ready)
      fail($sformatf("configuration write to %0d while cfg_ready is low", cfg_addr));
    if (cfg_valid && cfg_addr == CFG_LOAD)
      load_written();

    if (mark_error)
      take_mark();
    mark_previous = mark_error;
  endtask

  // interface rules that hold in every cycle
  task automatic check_rules();
    if (cfg_ready)
      cfg_ready_seen = 1'b1;
    if (!cfg_ready_seen && cycle - release_cycle > READY_SETTLE) begin
      fail("cfg_ready did not rise after the reset ended");
      cfg_ready_seen = 1'b1;
    end
    if (!applied && cell_ready)
      fail("cell_ready high while the channel is not applied");
    if (cfg_ready && pending && cycle - load_written_cycle >= READY_SETTLE)
      fail("cfg_ready high while a loaded bank waits for the next block");
    if (cfg_ready && applied && cycle - switch_cycle >= READY_SETTLE && idle_bank_in_use())
      fail("cfg_ready high while a block of the idle bank still has tuples to come");
  endtask

  task automatic check_reset_outputs();
    if (cell_ready || core_llr_valid || enh_llr_valid || tuple_credit || cfg_ready || mark_error)
      fail($sformatf("port active in reset: cell_ready %b core_llr_valid %b enh_llr_valid %b tuple_credit %b cfg_ready %b mark_error %b",
                     cell_ready, core_llr_valid, enh_llr_valid, tuple_credit, cfg_ready, mark_error));
  endtask

  // bench side of each interface
  function automatic bit cell_allowed();
    int b;

    if (cell_ptr >= phase_cell_end[phase])
      return 1'b0;
    if (load_ptr < phase_load_end[phase] && cell_ptr >= load_deadline[load_ptr])
      return 1'b0;
    if (cycle - load_done_cycle < LOAD_SETTLE)
      return 1'b0;
    b = cell_block[cell_ptr];
    if (block_wait[b] && cell_ptr == block_cell_start[b] &&
        (core_ptr < block_core_start[b] || enh_ptr < block_enh_start[b]))
      return 1'b0;
    return cycle - last_cell_cycle >= cell_gap;
  endfunction

  task automatic drive_cells();
    if (cell_valid && !cell_ready)
      return;
    if (cell_valid || !cell_allowed()) begin
      cell_valid <= 1'b0;
      cell_data <= $urandom;
      return;
    end
    cell_valid <= 1'b1;
    cell_data <= cells[cell_ptr];
    if (test == "stall" && $urandom_range(0, 4) == 0)
      cell_gap = $urandom_range(2, 40);
    else
      cell_gap = 1;
  endtask

  function automatic bit tuple_released();
    int b = tuple_block[tuple_ptr];

    if (test == "latency")
      return core_ptr >= phase_core_end[phase] && load_ptr >= phase_load_end[phase];
    if (test == "full" && !full_checked)
      return 1'b0;
    return core_ptr >= block_core_start[b] + block_core_beats[b];
  endfunction

  function automatic bit latency_turn();
    int b;
    int beat;

    if (group_left > 0)
      return 1'b1;
    if (group_beat >= 0 && enh_ptr <= group_beat)
      return 1'b0;
    b = tuple_block[tuple_ptr];
    beat = (tuple_ptr - block_tuple_start[b]) / cells_per_beat(block_enh_bits[b]);
    group_beat = block_enh_start[b] + beat;
    group_left = beat_cells(b, beat, block_enh_bits[b]);
    return 1'b1;
  endfunction

  task automatic drive_tuples();
    tuple_valid <= 1'b0;
    tuple_bits <= 4'($urandom);
    if (tuple_ptr >= phase_tuple_end[phase] || credits == 0 || !tuple_released())
      return;
    if (test == "stall") begin
      if (tuple_delay > 0) begin
        tuple_delay--;
        return;
      end
      case ($urandom_range(0, 19))
        0: tuple_delay = $urandom_range(100, 400);
        1, 2, 3, 4: tuple_delay = $urandom_range(1, 20);
        default: tuple_delay = 0;
      endcase
    end
    if (test == "latency") begin
      if (!latency_turn())
        return;
      group_left--;
    end
    tuple_valid <= 1'b1;
    tuple_bits <= tuples[tuple_ptr];
    tuple_cycle[tuple_ptr] = cycle;
    tuple_ptr++;
    credits--;
    outstanding++;
    last_progress = cycle;
  endtask

  task automatic drive_config();
    int base;

    cfg_valid <= 1'b0;
    cfg_addr <= 5'($urandom);
    cfg_data <= 24'($urandom);
    if (load_ptr >= phase_load_end[phase])
      return;
    if (!load_busy) begin
      if (cell_ptr < load_start[load_ptr] || cycle - load_done_cycle < LOAD_SETTLE || !cfg_ready)
        return;
      load_busy = 1'b1;
      load_write = 0;
      $display("cycle %0d: load %0d starts", cycle, load_ptr - phase_load_start[phase]);
    end else if (!cfg_ready) begin
      fail("cfg_ready fell during a load");
      return;
    end

    base = load_config[load_ptr] * CONFIG_WORDS;
    cfg_valid <= 1'b1;
    cfg_addr <= write_address(load_write);
    cfg_data <= configs[base + int'(write_address(load_write))];
    load_write++;
    if (load_write == LOAD_WRITES) begin
      load_busy = 1'b0;
      load_ptr++;
      load_done_cycle = cycle;
    end
    last_progress = cycle;
  endtask

  task automatic drive_readies();
    bit core_ready = 1'b1;
    bit enh_ready = 1'b1;

    if (test == "stall") begin
      if (core_stall_left == 0)
        core_stall_left = $urandom_range(0, 1) != 0 ? $urandom_range(1, 300) : -$urandom_range(1, 300);
      if (enh_stall_left == 0)
        enh_stall_left = $urandom_range(0, 1) != 0 ? $urandom_range(1, 300) : -$urandom_range(1, 300);
      core_ready = core_stall_left > 0;
      enh_ready = enh_stall_left > 0;
      core_stall_left += core_stall_left > 0 ? -1 : 1;
      enh_stall_left += enh_stall_left > 0 ? -1 : 1;
    end

    // the apply run stops enhanced beats at several points near the end of its second block, while the queued
    // load waits for that block's bank, so that its last cells are unweighted whatever the packer's depth
    if (test == "apply" && hold_step < HOLD_STEPS &&
        enh_ptr >= block_enh_start[1] + block_enh_beats[1] - HOLD_BEATS[hold_step]) begin
      if (hold_left == 0) begin
        hold_left = HOLD_CYCLES;
        $display("cycle %0d: enh_llr_ready held low %0d beats before the end of block 1, %0d of its tuples not sent",
                 cycle, HOLD_BEATS[hold_step], block_tuple_start[1] + block_tuples[1] - tuple_ptr);
      end
      hold_left--;
      if (hold_left == 0)
        hold_step++;
      enh_ready = 1'b0;
    end

    core_llr_ready <= core_ready;
    enh_llr_ready <= enh_ready;
  endtask

  task automatic check_full();
    if (full_checked)
      return;
    if (cell_ptr - phase_cell_start[phase] > RING_CELLS) begin
      fail($sformatf("cell %0d taken with no tuple sent, beyond the ring of %0d", cell_ptr - phase_cell_start[phase], RING_CELLS));
      full_checked = 1'b1;
      return;
    end
    full_low = cell_valid && !cell_ready ? full_low + 1 : 0;
    if (full_low < FULL_HOLD)
      return;
    if (cell_ptr - phase_cell_start[phase] != RING_CELLS)
      fail($sformatf("cell_ready stayed low after %0d cells with no tuple sent, the ring holds %0d",
                     cell_ptr - phase_cell_start[phase], RING_CELLS));
    else
      $display("cell buffer full after %0d cells, cell_ready low for %0d cycles", RING_CELLS, FULL_HOLD);
    full_checked = 1'b1;
  endtask

  function automatic bit run_complete();
    return phase == phases - 1 &&
           cell_ptr == phase_cell_end[phase] &&
           tuple_ptr == phase_tuple_end[phase] &&
           core_ptr == phase_core_end[phase] &&
           enh_ptr == phase_enh_end[phase] &&
           load_ptr == phase_load_end[phase] &&
           !load_busy;
  endfunction

  task automatic finish_run();
    real cell_cycles;
    int first;
    int last;
    int cells_between;

    if (!cfg_ready)
      fail("cfg_ready low with every block finished");
    if (outstanding != 0)
      fail($sformatf("%0d credits not returned at the end", outstanding));
    for (int b = phase_block_start[phase]; b < phase_block_end[phase]; b++)
      if (block_marks[b] != 0 && mark_next <= b)
        fail($sformatf("no mark_error pulse for block %0d", b));
    if (test == "full" && !full_checked)
      fail("the cell buffer never filled");

    if (test == "workload") begin
      // the figure is the cycles from the last core beat of the first block to that of the last block, over
      // the cells of the later blocks. the enhanced cells of the earlier blocks share the engine in that window
      first = phase_block_start[phase];
      last = phase_block_end[phase] - 1;
      cells_between = 0;
      for (int b = first + 1; b <= last; b++)
        cells_between += block_cells[b];
      cell_cycles = real'(block_core_done_cycle[last] - block_core_done_cycle[first]) / real'(cells_between);
      $display("FIGURE cell_cycles %0.2f", cell_cycles);
    end
    if (test == "latency") begin
      worst_latency = 0;
      for (int b = phase_block_start[phase]; b < phase_block_end[phase]; b++) begin
        $display("block %0d, %0d-bit enhanced cells: worst enhanced latency %0d cycles", b, block_enh_bits[b], block_latency[b]);
        if (block_latency[b] > worst_latency)
          worst_latency = block_latency[b];
      end
      $display("FIGURE enh_latency_cycles %0d", worst_latency);
      if (worst_latency > LATENCY_LIMIT)
        fail($sformatf("enhanced latency %0d cycles, the limit is %0d", worst_latency, LATENCY_LIMIT));
    end

    $display("run %s: %0d cycles, %0d errors", test, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge core_clk) begin
    cycle++;

    // reset at the start and in the reset run
    if (cycle == 1)
      core_rst_n <= 1'b0;
    if (!core_rst_n) begin
      reset_count++;
      if (cycle > 2)
        check_reset_outputs();

      // a cell waits at the port through the reset and must not be taken before the channel is applied
      cell_valid <= cell_ptr < phase_cell_end[phase];
      cell_data <= cells[cell_ptr];
      tuple_valid <= 1'b0;
      cfg_valid <= 1'b0;
      if (reset_count == (cycle <= START_RESET_CYCLES + 1 ? START_RESET_CYCLES : RESET_CYCLES)) begin
        core_rst_n <= 1'b1;
        release_cycle = cycle;
        cfg_ready_seen = 1'b0;
        reset_count = 0;
        last_progress = cycle;
        $display("cycle %0d: reset released", cycle);
      end
    end else if (cycle > 1 && !finished) begin
      observe();
      check_rules();
      if (test == "full")
        check_full();

      if (test == "reset" && phase == 0 && phases > 1 && load_ptr == phase_load_end[0] - 1 &&
          load_busy && load_write == RESET_WRITES) begin
        $display("cycle %0d: core reset after %0d cells, %0d core beats, %0d enhanced beats, %0d tuples and %0d words of a load",
                 cycle, cell_ptr, core_ptr, enh_ptr, tuple_ptr, load_write);
        core_rst_n <= 1'b0;
        cell_valid <= 1'b0;
        tuple_valid <= 1'b0;
        cfg_valid <= 1'b0;
        enter_phase(1);
      end else if (run_complete()) begin
        drive_readies();
        cell_valid <= 1'b0;
        tuple_valid <= 1'b0;
        cfg_valid <= 1'b0;
        if (drain_left == 0)
          drain_left = DRAIN_CYCLES;
        drain_left--;
        if (drain_left == 0) begin
          finished = 1'b1;
          finish_run();
        end
      end else begin
        drive_cells();
        drive_tuples();
        drive_config();
        drive_readies();
      end
    end

    // watchdog
    if (cycle - last_progress > STALL_LIMIT || cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no progress since cycle %0d (cells %0d/%0d, tuples %0d/%0d, core beats %0d/%0d, enhanced beats %0d/%0d, loads %0d/%0d)",
                     last_progress, cell_ptr, phase_cell_end[phase], tuple_ptr, phase_tuple_end[phase],
                     core_ptr, phase_core_end[phase], enh_ptr, phase_enh_end[phase], load_ptr, phase_load_end[phase]));
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
