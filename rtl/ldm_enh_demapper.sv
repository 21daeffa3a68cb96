module ldm_enh_demapper
  import ldm_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,

  input  logic [DISTANCE_UNITS-1:0][25:0] distance_d,
  input  logic [DISTANCE_UNITS-1:0][25:0] distance_e,
  input  logic [DISTANCE_UNITS-1:0][25:0] distance_f,
  input  logic [3:0]                      distance_position,
  input  logic [DISTANCE_UNITS-1:0]       enh_lanes,
  input  logic                            enh_first,
  input  logic                            enh_final,
  input  logic                            enh_negative_i,
  input  logic                            enh_negative_q,
  input  logic [5:0]                      enh_csi,
  input  logic                            enh_bank,
  input  logic                            enh_last,
  input  logic [1:0]                      enh_order,

  input  logic [1:0][4:0]                 enh_shift,

  output logic                            enh_weighted_valid,
  output logic [5:0][5:0]                 enh_weighted_llr,
  output logic [1:0]                      enh_weighted_order,
  output logic                            enh_weighted_last,
  output logic                            enh_block_done,
  output logic                            enh_block_done_bank
);

  // minima over the slots of a cell
  logic [3:0][1:0][25:0] minimum_d;
  logic [1:0]            minimum_d_reached;
  logic [25:0]           minimum_e;
  logic [25:0]           minimum_f;

  ldm_distance_minima #(
    .LABEL_BITS (4)
  ) u_minima (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .distance_d        (distance_d),
    .distance_e        (distance_e),
    .distance_f        (distance_f),
    .position          (distance_position),
    .lanes             (enh_lanes),
    .first             (enh_first),
    .minimum_d         (minimum_d),
    .minimum_d_reached (minimum_d_reached),
    .minimum_e         (minimum_e),
    .minimum_f         (minimum_f)
  );

  logic       minimum_valid;
  logic       minimum_negative_i;
  logic       minimum_negative_q;
  logic [5:0] minimum_csi;
  logic       minimum_bank;
  logic       minimum_last;
  logic [1:0] minimum_order;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      minimum_valid <= 1'b0;
    end else begin
      minimum_valid <= enh_final;
    end
  end

  always_ff @(posedge core_clk) begin
    minimum_negative_i <= enh_negative_i;
    minimum_negative_q <= enh_negative_q;
    minimum_csi <= enh_csi;
    minimum_bank <= enh_bank;
    minimum_last <= enh_last;
    minimum_order <= enh_order;
  end

  // llr differences as magnitude and sign
  // one minimum of every label bit is the least distance, so the other one
  // alone gives the magnitude and an equality test gives the sign
  logic             least_in_one;
  logic [25:0]      least_d;
  logic [5:0][25:0] magnitude;
  logic [5:0]       negative;

  assign least_in_one = minimum_d_reached[1] && (!minimum_d_reached[0] || minimum_d[0][1] < minimum_d[0][0]);
  assign least_d = least_in_one ? minimum_d[0][1] : minimum_d[0][0];
  assign magnitude[0] = minimum_e - least_d;
  assign magnitude[1] = minimum_f - least_d;
  assign negative[0] = minimum_negative_i;
  assign negative[1] = minimum_negative_q;
  assign negative[2] = least_in_one;
  assign magnitude[2] = (least_in_one ? minimum_d[0][0] : minimum_d[0][1]) - least_d;

  for (genvar j = 1; j < 4; j++) begin : g_label
    assign negative[j + 2] = minimum_d[j][0] != least_d;
    assign magnitude[j + 2] = (negative[j + 2] ? minimum_d[j][0] : minimum_d[j][1]) - least_d;
  end

  logic             difference_valid;
  logic [5:0][25:0] difference_magnitude;
  logic [5:0]       difference_negative;
  logic [5:0]       difference_csi;
  logic [7:0]       difference_csi_triple;
  logic             difference_bank;
  logic             difference_last;
  logic [1:0]       difference_order;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= minimum_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    difference_magnitude <= magnitude;
    difference_negative <= negative;
    difference_csi <= minimum_csi;
    difference_csi_triple <= {2'b0, minimum_csi} + {1'b0, minimum_csi, 1'b0};
    difference_bank <= minimum_bank;
    difference_last <= minimum_last;
    difference_order <= minimum_order;
  end

  // csi weighting, every llr of the cell at once
  logic [5:0][5:0] llr;

  ldm_llr_weight #(
    .LLRS (6)
  ) u_weight (
    .magnitude  (difference_magnitude),
    .negative   (difference_negative),
    .csi        (difference_csi),
    .csi_triple (difference_csi_triple),
    .shift      (enh_shift[difference_bank]),
    .llr        (llr)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enh_weighted_valid <= 1'b0;
      enh_block_done <= 1'b0;
      enh_block_done_bank <= 1'b0;
    end else begin
      enh_weighted_valid <= difference_valid;
      enh_block_done <= difference_valid && difference_last;
      if (difference_valid && difference_last) begin
        enh_block_done_bank <= difference_bank;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    enh_weighted_llr <= llr;
    enh_weighted_order <= difference_order;
    enh_weighted_last <= difference_last;
  end

endmodule
