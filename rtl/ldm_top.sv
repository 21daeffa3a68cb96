module ldm_top
  import ldm_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [31:0] cell0_data,
  input  logic        cell0_valid,
  output logic        cell0_ready,
  input  logic [31:0] cell1_data,
  input  logic        cell1_valid,
  output logic        cell1_ready,
  input  logic [31:0] cell2_data,
  input  logic        cell2_valid,
  output logic        cell2_ready,
  input  logic [31:0] cell3_data,
  input  logic        cell3_valid,
  output logic        cell3_ready,

  output logic [47:0] core_llr_data,
  output logic [1:0]  core_llr_tag,
  output logic        core_llr_valid,
  input  logic        core_llr_ready,

  output logic [47:0] enh_llr_data,
  output logic [1:0]  enh_llr_tag,
  output logic        enh_llr_valid,
  input  logic        enh_llr_ready,

  input  logic [63:0] dec_data,
  input  logic [1:0]  dec_tag,
  input  logic        dec_valid,
  output logic        dec_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  logic                         core_reset_n;
  logic                         register_reset_n;
  logic                         core_running;

  logic [4*48-1:0]              core_beat_data;
  logic [3:0]                   core_beat_bank;
  logic [3:0]                   core_beat_valid;
  logic [3:0]                   core_beat_ready;
  logic [4*48-1:0]              enh_beat_data;
  logic [3:0]                   enh_beat_valid;
  logic [3:0]                   enh_beat_ready;

  logic [15:0]                  tuple_bits;
  logic [3:0]                   tuple_valid;
  logic [3:0]                   tuple_credit;

  logic [3:0]                   cfg_valid;
  logic [4*5-1:0]               cfg_addr;
  logic [4*24-1:0]              cfg_data;
  logic [3:0]                   cfg_ready;
  logic [3:0]                   mark_error;

  logic [3:0]                   apply_request;
  logic [3:0]                   apply_acknowledge;
  logic [3:0]                   channel_applied;
  logic [3:0]                   channel_mark_error;
  logic [4*CFG_WORDS*24-1:0]    staging_words;
  logic [4*GROUPS*6-1:0]        staging_order;
  logic [3:0]                   order_write;
  logic [4*5-1:0]               order_index;
  logic [3:0]                   order_bank;
  logic [3:0]                   order_core_mod;

  logic [7:0]                   chain_link [5];

  // resets
  ldm_reset_sync u_core_reset_sync (
    .clock(core_clk),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  ldm_reset_sync u_register_reset_sync (
    .clock(hclk),
    .reset_in_n(hresetn),
    .test_mode(test_mode),
    .reset_out_n(register_reset_n)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // partitions
  assign chain_link[0] = scan_in[7:0];
  assign scan_out = {2'b00, chain_link[4]};

  ldm_channel u_channel0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .cell_data(cell0_data),
    .cell_valid(cell0_valid),
    .cell_ready(cell0_ready),
    .core_llr_data(core_beat_data[0*48 +: 48]),
    .core_llr_bank(core_beat_bank[0]),
    .core_llr_valid(core_beat_valid[0]),
    .core_llr_ready(core_beat_ready[0]),
    .enh_llr_data(enh_beat_data[0*48 +: 48]),
    .enh_llr_valid(enh_beat_valid[0]),
    .enh_llr_ready(enh_beat_ready[0]),
    .tuple_bits(tuple_bits[0*4 +: 4]),
    .tuple_valid(tuple_valid[0]),
    .tuple_credit(tuple_credit[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr[0*5 +: 5]),
    .cfg_data(cfg_data[0*24 +: 24]),
    .cfg_ready(cfg_ready[0]),
    .mark_error(mark_error[0]),
    .scan_en(scan_en),
    .scan_in(chain_link[0]),
    .scan_out(chain_link[1])
  );

  ldm_channel u_channel1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .cell_data(cell1_data),
    .cell_valid(cell1_valid),
    .cell_ready(cell1_ready),
    .core_llr_data(core_beat_data[1*48 +: 48]),
    .core_llr_bank(core_beat_bank[1]),
    .core_llr_valid(core_beat_valid[1]),
    .core_llr_ready(core_beat_ready[1]),
    .enh_llr_data(enh_beat_data[1*48 +: 48]),
    .enh_llr_valid(enh_beat_valid[1]),
    .enh_llr_ready(enh_beat_ready[1]),
    .tuple_bits(tuple_bits[1*4 +: 4]),
    .tuple_valid(tuple_valid[1]),
    .tuple_credit(tuple_credit[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr[1*5 +: 5]),
    .cfg_data(cfg_data[1*24 +: 24]),
    .cfg_ready(cfg_ready[1]),
    .mark_error(mark_error[1]),
    .scan_en(scan_en),
    .scan_in(chain_link[1]),
    .scan_out(chain_link[2])
  );

  ldm_channel u_channel2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .cell_data(cell2_data),
    .cell_valid(cell2_valid),
    .cell_ready(cell2_ready),
    .core_llr_data(core_beat_data[2*48 +: 48]),
    .core_llr_bank(core_beat_bank[2]),
    .core_llr_valid(core_beat_valid[2]),
    .core_llr_ready(core_beat_ready[2]),
    .enh_llr_data(enh_beat_data[2*48 +: 48]),
    .enh_llr_valid(enh_beat_valid[2]),
    .enh_llr_ready(enh_beat_ready[2]),
    .tuple_bits(tuple_bits[2*4 +: 4]),
    .tuple_valid(tuple_valid[2]),
    .tuple_credit(tuple_credit[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_addr(cfg_addr[2*5 +: 5]),
    .cfg_data(cfg_data[2*24 +: 24]),
    .cfg_ready(cfg_ready[2]),
    .mark_error(mark_error[2]),
    .scan_en(scan_en),
    .scan_in(chain_link[2]),
    .scan_out(chain_link[3])
  );

  ldm_channel u_channel3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .cell_data(cell3_data),
    .cell_valid(cell3_valid),
    .cell_ready(cell3_ready),
    .core_llr_data(core_beat_data[3*48 +: 48]),
    .core_llr_bank(core_beat_bank[3]),
    .core_llr_valid(core_beat_valid[3]),
    .core_llr_ready(core_beat_ready[3]),
    .enh_llr_data(enh_beat_data[3*48 +: 48]),
    .enh_llr_valid(enh_beat_valid[3]),
    .enh_llr_ready(enh_beat_ready[3]),
    .tuple_bits(tuple_bits[3*4 +: 4]),
    .tuple_valid(tuple_valid[3]),
    .tuple_credit(tuple_credit[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_addr(cfg_addr[3*5 +: 5]),
    .cfg_data(cfg_data[3*24 +: 24]),
    .cfg_ready(cfg_ready[3]),
    .mark_error(mark_error[3]),
    .scan_en(scan_en),
    .scan_in(chain_link[3]),
    .scan_out(chain_link[4])
  );

  // registers and apply
  ldm_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .register_reset_n(register_reset_n),
    .scan_en(scan_en),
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
    .apply_request(apply_request),
    .staging_words(staging_words),
    .staging_order(staging_order),
    .apply_acknowledge(apply_acknowledge),
    .channel_applied(channel_applied),
    .channel_mark_error(channel_mark_error),
    .core_running(core_running)
  );

  for (genvar c = 0; c < 4; c++) begin : gen_bridge
    assign order_core_mod[c] = staging_words[(c*CFG_WORDS + int'(CFG_MODES))*24];

    ldm_config_bridge u_bridge (
      .core_clk(core_clk),
      .core_rst_n(core_reset_n),
      .apply_request(apply_request[c]),
      .staging_words(staging_words[c*CFG_WORDS*24 +: CFG_WORDS*24]),
      .apply_acknowledge(apply_acknowledge[c]),
      .applied(channel_applied[c]),
      .mark_error_seen(channel_mark_error[c]),
      .cfg_ready(cfg_ready[c]),
      .mark_error(mark_error[c]),
      .cfg_valid(cfg_valid[c]),
      .cfg_addr(cfg_addr[c*5 +: 5]),
      .cfg_data(cfg_data[c*24 +: 24]),
      .order_write(order_write[c]),
      .order_index(order_index[c*5 +: 5]),
      .order_bank(order_bank[c])
    );
  end

  // reorder buffer
  ldm_reorder u_reorder (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .order_write(order_write),
    .order_index(order_index),
    .order_bank(order_bank),
    .order_table(staging_order),
    .order_core_mod(order_core_mod),
    .core_beat_valid(core_beat_valid),
    .core_beat_ready(core_beat_ready),
    .core_beat_bank(core_beat_bank),
    .dec_data(dec_data),
    .dec_tag(dec_tag),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .tuple_bits(tuple_bits),
    .tuple_valid(tuple_valid),
    .tuple_credit(tuple_credit)
  );

  // llr merges
  ldm_llr_merge u_core_merge (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .channel_data(core_beat_data),
    .channel_valid(core_beat_valid),
    .channel_ready(core_beat_ready),
    .merged_data(core_llr_data),
    .merged_tag(core_llr_tag),
    .merged_valid(core_llr_valid),
    .merged_ready(core_llr_ready)
  );

  ldm_llr_merge u_enh_merge (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .channel_data(enh_beat_data),
    .channel_valid(enh_beat_valid),
    .channel_ready(enh_beat_ready),
    .merged_data(enh_llr_data),
    .merged_tag(enh_llr_tag),
    .merged_valid(enh_llr_valid),
    .merged_ready(enh_llr_ready)
  );

endmodule
