module ldm_channel
  import ldm_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [31:0] cell_data,
  input  logic        cell_valid,
  output logic        cell_ready,

  output logic [47:0] core_llr_data,
  output logic        core_llr_bank,
  output logic        core_llr_valid,
  input  logic        core_llr_ready,

  output logic [47:0] enh_llr_data,
  output logic        enh_llr_valid,
  input  logic        enh_llr_ready,

  input  logic [3:0]  tuple_bits,
  input  logic        tuple_valid,
  output logic        tuple_credit,

  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [23:0] cfg_data,
  output logic        cfg_ready,

  output logic        mark_error,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // configuration
  logic                   applied;
  logic                   input_bank;
  logic                   block_start;
  logic [1:0][3:0][23:0]  core_points;
  logic [1:0][15:0][23:0] enh_points;
  logic [1:0][23:0]       gains;
  logic [1:0]             core_mod;
  logic [1:0][1:0]        enh_mod;
  logic [1:0][4:0]        core_shift;
  logic [1:0][4:0]        enh_shift;

  // cell buffer and cancellation
  logic [14:0] ring_count;
  logic        store_valid;
  logic [31:0] store_cell;
  logic        stored_valid;
  logic [31:0] stored_cell;
  logic        tuple_head_valid;
  logic [3:0]  tuple_head_bits;
  logic        cancel_take;

  // cell streams into the engine
  logic        core_cell_valid;
  logic        core_cell_ready;
  logic [11:0] core_cell_i;
  logic [11:0] core_cell_q;
  logic [5:0]  core_cell_csi;
  logic        core_cell_bank;
  logic        core_cell_last;
  logic        enh_cell_valid;
  logic        enh_cell_ready;
  logic [11:0] enh_cell_i;
  logic [11:0] enh_cell_q;
  logic [5:0]  enh_cell_csi;
  logic        enh_cell_bank;
  logic        enh_cell_last;
  logic        enh_block_done;
  logic        enh_block_done_bank;

  // distances and their cells
  logic [DISTANCE_UNITS-1:0][25:0] distance_d;
  logic [DISTANCE_UNITS-1:0][25:0] distance_e;
  logic [DISTANCE_UNITS-1:0][25:0] distance_f;
  logic [3:0]                      distance_position;
  logic [DISTANCE_UNITS-1:0]       core_lanes;
  logic                            core_first;
  logic                            core_final;
  logic                            core_negative_i;
  logic                            core_negative_q;
  logic [5:0]                      core_csi;
  logic                            core_bank;
  logic                            core_last;
  logic                            core_nuc;
  logic [DISTANCE_UNITS-1:0]       enh_lanes;
  logic                            enh_first;
  logic                            enh_final;
  logic                            enh_negative_i;
  logic                            enh_negative_q;
  logic [5:0]                      enh_csi;
  logic                            enh_bank;
  logic                            enh_last;
  logic [1:0]                      enh_order;

  // weighted LLRs and packers
  logic            core_weighted_valid;
  logic [3:0][5:0] core_weighted_llr;
  logic            core_weighted_nuc;
  logic            core_weighted_last;
  logic            core_weighted_bank;
  logic            enh_weighted_valid;
  logic [5:0][5:0] enh_weighted_llr;
  logic [1:0]      enh_weighted_order;
  logic            enh_weighted_last;
  logic            core_beat_freed;
  logic            enh_beat_freed;

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  ldm_channel_config u_config (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready),
    .block_start(block_start),
    .enh_block_done(enh_block_done),
    .enh_block_done_bank(enh_block_done_bank),
    .input_bank(input_bank),
    .applied(applied),
    .core_points(core_points),
    .enh_points(enh_points),
    .gains(gains),
    .core_mod(core_mod),
    .enh_mod(enh_mod),
    .core_shift(core_shift),
    .enh_shift(enh_shift)
  );

  ldm_cell_input u_cell_input (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cell_data(cell_data),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .mark_error(mark_error),
    .applied(applied),
    .input_bank(input_bank),
    .core_mod(core_mod),
    .block_start(block_start),
    .ring_count(ring_count),
    .store_valid(store_valid),
    .store_cell(store_cell),
    .core_cell_valid(core_cell_valid),
    .core_cell_ready(core_cell_ready),
    .core_cell_i(core_cell_i),
    .core_cell_q(core_cell_q),
    .core_cell_csi(core_cell_csi),
    .core_cell_bank(core_cell_bank),
    .core_cell_last(core_cell_last)
  );

  ldm_cell_buffer u_cell_buffer (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .store_valid(store_valid),
    .store_cell(store_cell),
    .ring_count(ring_count),
    .stored_valid(stored_valid),
    .stored_cell(stored_cell),
    .stored_take(cancel_take)
  );

  ldm_tuple_input u_tuple_input (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tuple_bits(tuple_bits),
    .tuple_valid(tuple_valid),
    .tuple_credit(tuple_credit),
    .head_valid(tuple_head_valid),
    .head_bits(tuple_head_bits),
    .head_take(cancel_take)
  );

  ldm_cancel u_cancel (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tuple_valid(tuple_head_valid),
    .tuple_bits(tuple_head_bits),
    .stored_valid(stored_valid),
    .stored_cell(stored_cell),
    .take(cancel_take),
    .core_points(core_points),
    .gains(gains),
    .core_mod(core_mod),
    .enh_cell_valid(enh_cell_valid),
    .enh_cell_ready(enh_cell_ready),
    .enh_cell_i(enh_cell_i),
    .enh_cell_q(enh_cell_q),
    .enh_cell_csi(enh_cell_csi),
    .enh_cell_bank(enh_cell_bank),
    .enh_cell_last(enh_cell_last)
  );

  ldm_distance_engine u_engine (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_cell_valid(core_cell_valid),
    .core_cell_ready(core_cell_ready),
    .core_cell_i(core_cell_i),
    .core_cell_q(core_cell_q),
    .core_cell_csi(core_cell_csi),
    .core_cell_bank(core_cell_bank),
    .core_cell_last(core_cell_last),
    .enh_cell_valid(enh_cell_valid),
    .enh_cell_ready(enh_cell_ready),
    .enh_cell_i(enh_cell_i),
    .enh_cell_q(enh_cell_q),
    .enh_cell_csi(enh_cell_csi),
    .enh_cell_bank(enh_cell_bank),
    .enh_cell_last(enh_cell_last),
    .core_points(core_points),
    .enh_points(enh_points),
    .core_mod(core_mod),
    .enh_mod(enh_mod),
    .core_beat_freed(core_beat_freed),
    .enh_beat_freed(enh_beat_freed),
    .distance_d(distance_d),
    .distance_e(distance_e),
    .distance_f(distance_f),
    .distance_position(distance_position),
    .core_lanes(core_lanes),
    .core_first(core_first),
    .core_final(core_final),
    .core_negative_i(core_negative_i),
    .core_negative_q(core_negative_q),
    .core_csi(core_csi),
    .core_bank(core_bank),
    .core_last(core_last),
    .core_nuc(core_nuc),
    .enh_lanes(enh_lanes),
    .enh_first(enh_first),
    .enh_final(enh_final),
    .enh_negative_i(enh_negative_i),
    .enh_negative_q(enh_negative_q),
    .enh_csi(enh_csi),
    .enh_bank(enh_bank),
    .enh_last(enh_last),
    .enh_order(enh_order)
  );

  ldm_core_demapper u_core_demapper (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .distance_d(distance_d),
    .distance_e(distance_e),
    .distance_f(distance_f),
    .distance_position(distance_position),
    .core_lanes(core_lanes),
    .core_first(core_first),
    .core_final(core_final),
    .core_negative_i(core_negative_i),
    .core_negative_q(core_negative_q),
    .core_csi(core_csi),
    .core_bank(core_bank),
    .core_last(core_last),
    .core_nuc(core_nuc),
    .core_shift(core_shift),
    .core_weighted_valid(core_weighted_valid),
    .core_weighted_llr(core_weighted_llr),
    .core_weighted_nuc(core_weighted_nuc),
    .core_weighted_last(core_weighted_last),
    .core_weighted_bank(core_weighted_bank)
  );

  ldm_enh_demapper u_enh_demapper (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .distance_d(distance_d),
    .distance_e(distance_e),
    .distance_f(distance_f),
    .distance_position(distance_position),
    .enh_lanes(enh_lanes),
    .enh_first(enh_first),
    .enh_final(enh_final),
    .enh_negative_i(enh_negative_i),
    .enh_negative_q(enh_negative_q),
    .enh_csi(enh_csi),
    .enh_bank(enh_bank),
    .enh_last(enh_last),
    .enh_order(enh_order),
    .enh_shift(enh_shift),
    .enh_weighted_valid(enh_weighted_valid),
    .enh_weighted_llr(enh_weighted_llr),
    .enh_weighted_order(enh_weighted_order),
    .enh_weighted_last(enh_weighted_last),
    .enh_block_done(enh_block_done),
    .enh_block_done_bank(enh_block_done_bank)
  );

  ldm_llr_packer u_core_packer (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cell_valid(core_weighted_valid),
    .cell_llr({12'd0, core_weighted_llr}),
    .cell_order({1'b0, core_weighted_nuc}),
    .cell_last(core_weighted_last),
    .cell_bank(core_weighted_bank),
    .llr_data(core_llr_data),
    .llr_bank(core_llr_bank),
    .llr_valid(core_llr_valid),
    .llr_ready(core_llr_ready),
    .beat_freed(core_beat_freed)
  );

  // the enhanced port carries no bank
  ldm_llr_packer u_enh_packer (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cell_valid(enh_weighted_valid),
    .cell_llr(enh_weighted_llr),
    .cell_order(enh_weighted_order),
    .cell_last(enh_weighted_last),
    .cell_bank(1'b0),
    .llr_data(enh_llr_data),
    .llr_bank(),
    .llr_valid(enh_llr_valid),
    .llr_ready(enh_llr_ready),
    .beat_freed(enh_beat_freed)
  );

endmodule
