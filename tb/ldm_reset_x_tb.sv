module ldm_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter bit TOP_LEVEL = 1'b0;

  localparam real CORE_PERIOD = 11.574;
  localparam real FABRIC_PERIOD = 20.0;
  localparam int RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 40;
  localparam int READ_WAIT_LIMIT = 16;
  localparam int SLOTS = 16;

  localparam logic [11:0] ID_ADDRESS = 12'h800;
  localparam logic [11:0] CORE_STATE_ADDRESS = 12'h804;
  localparam logic [11:0] STATUS_ADDRESS = 12'h000;
  localparam logic [11:0] MODES_ADDRESS = 12'h304;
  localparam logic [31:0] ID_VALUE = 32'h4C44_4D31;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n;
  logic hresetn;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(FABRIC_PERIOD / 2.0) hclk = !hclk;

  // inputs held idle, with the downstream ready inputs low so that no valid register is flushed
  logic [3:0][31:0] cell_data = '0;
  logic [3:0]  cell_valid = '0;
  logic        core_llr_ready = 1'b0;
  logic        enh_llr_ready = 1'b0;
  logic [3:0]  tuple_bits = '0;
  logic        tuple_valid = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [4:0]  cfg_addr = '0;
  logic [23:0] cfg_data = '0;
  logic [63:0] dec_data = '0;
  logic [1:0]  dec_tag = '0;
  logic        dec_valid = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;

  // outputs
  logic [3:0]  cell_ready;
  logic [47:0] core_llr_data;
  logic        core_llr_bank;
  logic [1:0]  core_llr_tag;
  logic        core_llr_valid;
  logic [47:0] enh_llr_data;
  logic [1:0]  enh_llr_tag;
  logic        enh_llr_valid;
  logic        tuple_credit;
  logic        cfg_ready;
  logic        mark_error;
  logic        dec_ready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [9:0]  scan_out;

  // single slave on the bus
  assign hready = hreadyout;

  // core_llr_data, enh_llr_data and hrdata are left out of the check, because a valid or a read
  // data phase qualifies them
  if (TOP_LEVEL) begin : g_top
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
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : g_channel
    ldm_channel dut (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .cell_data(cell_data[0]),
      .cell_valid(cell_valid[0]),
      .cell_ready(cell_ready[0]),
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
      .scan_in(scan_in[7:0]),
      .scan_out(scan_out[7:0])
    );

    assign hreadyout = 1'b1;
  end

  // unknown bookkeeping, one slot per output
  string slot_name [SLOTS];
  int    slot_samples [SLOTS];
  int    slot_first_unknown [SLOTS];
  string slot_phase [SLOTS];

  int  core_cycle;
  int  fabric_cycle;
  bit  checking;
  bit  in_reset;
  int  failures;

  task automatic note(input int slot, input string name, input bit unknown, input int cycle);
    slot_name[slot] = name;
    slot_samples[slot]++;
    if (unknown && slot_first_unknown[slot] < 0) begin
      slot_first_unknown[slot] = cycle;
      slot_phase[slot] = in_reset ? "in reset" : "after reset";
    end
  endtask

  always @(negedge core_clk) begin
    core_cycle++;
    if (checking) begin
      if (TOP_LEVEL) begin
        note(0, "cell0_ready", $isunknown(cell_ready[0]), core_cycle);
        note(1, "cell1_ready", $isunknown(cell_ready[1]), core_cycle);
        note(2, "cell2_ready", $isunknown(cell_ready[2]), core_cycle);
        note(3, "cell3_ready", $isunknown(cell_ready[3]), core_cycle);
        note(4, "core_llr_tag", $isunknown(core_llr_tag), core_cycle);
        note(5, "core_llr_valid", $isunknown(core_llr_valid), core_cycle);
        note(6, "enh_llr_tag", $isunknown(enh_llr_tag), core_cycle);
        note(7, "enh_llr_valid", $isunknown(enh_llr_valid), core_cycle);
        note(8, "dec_ready", $isunknown(dec_ready), core_cycle);
        note(9, "scan_out", $isunknown(scan_out), core_cycle);
      end else begin
        note(0, "cell_ready", $isunknown(cell_ready[0]), core_cycle);
        note(1, "core_llr_bank", $isunknown(core_llr_bank), core_cycle);
        note(2, "core_llr_valid", $isunknown(core_llr_valid), core_cycle);
        note(3, "enh_llr_valid", $isunknown(enh_llr_valid), core_cycle);
        note(4, "tuple_credit", $isunknown(tuple_credit), core_cycle);
        note(5, "cfg_ready", $isunknown(cfg_ready), core_cycle);
        note(6, "mark_error", $isunknown(mark_error), core_cycle);
        note(7, "scan_out", $isunknown(scan_out[7:0]), core_cycle);
      end
    end
  end

  // ahb outputs on hclk
  always @(negedge hclk) begin
    fabric_cycle++;
    if (checking && TOP_LEVEL) begin
      note(10, "hreadyout", $isunknown(hreadyout), fabric_cycle);
      note(11, "hresp", $isunknown(hresp), fabric_cycle);
    end
  end

  // ahb read, driven on the falling edge
  task automatic ahb_read(input logic [11:0] address, input logic [31:0] expected);
    int waits;
    logic [31:0] data;
    logic response;

    @(negedge hclk);
    waits = 0;
    while (hreadyout !== 1'b1 && waits < READ_WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    if (hreadyout !== 1'b1) begin
      $display("FAIL read 0x%03h: bus not ready after %0d cycles", address, waits);
      failures++;
      return;
    end
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;

    @(negedge hclk);
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < READ_WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    data = hrdata;
    response = hresp;

    if (hreadyout !== 1'b1) begin
      $display("FAIL read 0x%03h: no data phase end after %0d wait states", address, waits);
      failures++;
    end else if ($isunknown(data) || $isunknown(response)) begin
      $display("FAIL read 0x%03h: hrdata %h hresp %b", address, data, response);
      failures++;
    end else if (response !== 1'b0 || data !== expected) begin
      $display("FAIL read 0x%03h: hrdata %h hresp %b, expected %h OKAY", address, data, response, expected);
      failures++;
    end else begin
      $display("PASS read 0x%03h: hrdata %h OKAY after %0d wait states", address, data, waits);
    end
  endtask

  initial begin
    string level;

    level = TOP_LEVEL ? "ldm_top" : "ldm_channel";
    for (int s = 0; s < SLOTS; s++) begin
      slot_name[s] = "";
      slot_samples[s] = 0;
      slot_first_unknown[s] = -1;
      slot_phase[s] = "";
    end
    failures = 0;
    checking = 1'b0;
    in_reset = 1'b1;

    // both resets are asserted at time zero, after a zero delay so that every always block
    // already waits on the falling edge
    #0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    $display("%s: resets asserted at %0t", level, $time);

    // outputs are checked from the second core clock edge of the reset on
    repeat (2) @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 2) @(negedge core_clk);

    // release, core side first
    core_rst_n = 1'b1;
    $display("%s: core_rst_n released at core cycle %0d", level, core_cycle);
    @(negedge hclk);
    hresetn = 1'b1;
    in_reset = 1'b0;
    if (TOP_LEVEL) begin
      $display("%s: hresetn released at fabric cycle %0d", level, fabric_cycle);
    end

    repeat (IDLE_CYCLES) @(negedge core_clk);

    if (TOP_LEVEL) begin
      ahb_read(ID_ADDRESS, ID_VALUE);
      ahb_read(CORE_STATE_ADDRESS, 32'd0);
      ahb_read(STATUS_ADDRESS, 32'd0);
      ahb_read(MODES_ADDRESS, 32'd0);
      repeat (4) @(negedge core_clk);
    end
    checking = 1'b0;

    for (int s = 0; s < SLOTS; s++) begin
      if (slot_samples[s] == 0) begin
        continue;
      end
      if (slot_first_unknown[s] >= 0) begin
        $display("FAIL %s: unknown at cycle %0d, %s", slot_name[s], slot_first_unknown[s], slot_phase[s]);
        failures++;
      end else begin
        $display("PASS %s: known in %0d samples", slot_name[s], slot_samples[s]);
      end
    end

    if (failures != 0) begin
      $fatal(1, "%s: %0d reset checks failed", level, failures);
    end
    $display("%s: every control output known after reset", level);
    $display("RESET-X PASS %s", level);
    $finish;
  end

endmodule
