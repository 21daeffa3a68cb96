module ldm_cancel (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic                  tuple_valid,
  input  logic [3:0]            tuple_bits,
  input  logic                  stored_valid,
  input  logic [31:0]           stored_cell,
  output logic                  take,

  input  logic [1:0][3:0][23:0] core_points,
  input  logic [1:0][23:0]      gains,
  input  logic [1:0]            core_mod,

  output logic                  enh_cell_valid,
  input  logic                  enh_cell_ready,
  output logic [11:0]           enh_cell_i,
  output logic [11:0]           enh_cell_q,
  output logic [5:0]            enh_cell_csi,
  output logic                  enh_cell_bank,
  output logic                  enh_cell_last
);

  logic             cell_bank;
  logic [3:0][23:0] bank_points;
  logic [1:0][11:0] cancel_gains;
  logic [1:0][11:0] renormalization_gains;
  logic [11:0]      cancel_gain;
  logic [1:0]       point_index;
  logic [23:0]      point;
  logic [23:0]      product_x;
  logic [23:0]      product_y;

  logic        scale_valid;
  logic        scale_ready;
  logic [31:0] scale_cell;
  logic [12:0] scaled_x;
  logic [12:0] scaled_y;
  logic        remainder_x;
  logic        remainder_y;
  logic        negate_x;
  logic        negate_y;

  logic        residual_valid;
  logic        residual_ready;
  logic [14:0] residual_x;
  logic [14:0] residual_y;
  logic [5:0]  residual_csi;
  logic        residual_bank;
  logic        residual_last;
  logic [14:0] difference_x;
  logic [14:0] difference_y;

  logic               output_ready;
  logic [11:0]        renormalization_gain;
  logic signed [27:0] renormalized_x;
  logic signed [27:0] renormalized_y;

  function automatic logic [11:0] saturate(input logic [27:0] value);
    if (value[27:11] == {17{value[27]}}) begin
      return value[11:0];
    end
    return value[27] ? 12'h800 : 12'h7ff;
  endfunction

  // pipeline control
  assign output_ready = !enh_cell_valid || enh_cell_ready;
  assign residual_ready = !residual_valid || output_ready;
  assign scale_ready = !scale_valid || residual_ready;
  assign take = tuple_valid && stored_valid && scale_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scale_valid <= 1'b0;
      residual_valid <= 1'b0;
      enh_cell_valid <= 1'b0;
    end else begin
      if (scale_ready) begin
        scale_valid <= take;
      end
      if (residual_ready) begin
        residual_valid <= scale_valid;
      end
      if (output_ready) begin
        enh_cell_valid <= residual_valid;
      end
    end
  end

  // gains by bank
  for (genvar b = 0; b < 2; b++) begin : gen_gain
    assign cancel_gains[b] = gains[b][23:12];
    assign renormalization_gains[b] = gains[b][11:0];
  end

  // core point and cancel gain
  assign cell_bank = stored_cell[30];
  assign bank_points = core_points[cell_bank];
  assign cancel_gain = cancel_gains[cell_bank];
  assign point_index = core_mod[cell_bank] ? tuple_bits[3:2] : 2'd0;
  assign point = bank_points[point_index];
  assign product_x = point[23:12] * cancel_gain;
  assign product_y = point[11:0] * cancel_gain;

  // the sign of the point is applied in the subtraction, after the unsigned product.
  // the floor of -u / 2^11 is -(u >> 11) - 1 whenever a low bit of u is set, so that bit is kept
  always_ff @(posedge core_clk) begin
    if (scale_ready) begin
      scale_cell <= stored_cell;
      scaled_x <= product_x[23:11];
      scaled_y <= product_y[23:11];
      remainder_x <= product_x[10:0] != 11'd0;
      remainder_y <= product_y[10:0] != 11'd0;
      negate_x <= tuple_bits[0];
      negate_y <= tuple_bits[1];
    end
  end

  // subtraction
  assign difference_x = 15'($signed(scale_cell[11:0])) + (negate_x ? {2'b00, scaled_x} : ~{2'b00, scaled_x}) + 15'(negate_x ? remainder_x : 1'b1);
  assign difference_y = 15'($signed(scale_cell[23:12])) + (negate_y ? {2'b00, scaled_y} : ~{2'b00, scaled_y}) + 15'(negate_y ? remainder_y : 1'b1);

  always_ff @(posedge core_clk) begin
    if (residual_ready) begin
      residual_x <= difference_x;
      residual_y <= difference_y;
      residual_csi <= scale_cell[29:24];
      residual_bank <= scale_cell[30];
      residual_last <= scale_cell[31];
    end
  end

  // renormalization and saturation
  assign renormalization_gain = renormalization_gains[residual_bank];
  assign renormalized_x = ($signed(residual_x) * $signed({1'b0, renormalization_gain})) >>> 8;
  assign renormalized_y = ($signed(residual_y) * $signed({1'b0, renormalization_gain})) >>> 8;

  always_ff @(posedge core_clk) begin
    if (output_ready) begin
      enh_cell_i <= saturate(renormalized_x);
      enh_cell_q <= saturate(renormalized_y);
      enh_cell_csi <= residual_csi;
      enh_cell_bank <= residual_bank;
      enh_cell_last <= residual_last;
    end
  end

endmodule
