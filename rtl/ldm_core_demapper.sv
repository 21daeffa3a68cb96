module ldm_core_demapper
  import ldm_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,

  input  logic [DISTANCE_UNITS-1:0][25:0] distance_d,
  input  logic [DISTANCE_UNITS-1:0][25:0] distance_e,
  input  logic [DISTANCE_UNITS-1:0][25:0] distance_f,
  input  logic [3:0]                      distance_position,
  input  logic [DISTANCE_UNITS-1:0]       core_lanes,
  input  logic                            core_first,
  input  logic                            core_final,
  input  logic                            core_negative_i,
  input  logic                            core_negative_q,
  input  logic [5:0]                      core_csi,
  input  logic                            core_bank,
  input  logic                            core_last,
  input  logic                            core_nuc,

  input  logic [1:0][4:0]                 core_shift,

  output logic                            core_weighted_valid,
  output logic [3:0][5:0]                 core_weighted_llr,
  output logic                            core_weighted_nuc,
  output logic                            core_weighted_last,
  output logic                            core_weighted_bank
);

  // with four units or more a core cell is issued in one cycle
  localparam bit SINGLE_CYCLE = DISTANCE_UNITS >= 4;

  // minima over the slots of a cell
  logic [1:0][1:0][25:0] minimum_d;
  logic [1:0]            minimum_d_reached;
  logic [25:0]           minimum_e;
  logic [25:0]           minimum_f;

  ldm_distance_minima #(
    .LABEL_BITS (2)
  ) u_minima (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .distance_d        (distance_d),
    .distance_e        (distance_e),
    .distance_f        (distance_f),
    .position          (distance_position),
    .lanes             (core_lanes),
    .first             (SINGLE_CYCLE || core_first),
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
  logic       minimum_nuc;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      minimum_valid <= 1'b0;
    end else begin
      minimum_valid <= core_final;
    end
  end

  always_ff @(posedge core_clk) begin
    minimum_negative_i <= core_negative_i;
    minimum_negative_q <= core_negative_q;
    minimum_csi <= core_csi;
    minimum_bank <= core_bank;
    minimum_last <= core_last;
    minimum_nuc <= core_nuc;
  end

  // llr differences as magnitude and sign
  // one minimum of every label bit is the least distance, so the other one
  // alone gives the magnitude and an equality test gives the sign
  logic             least_in_one;
  logic [25:0]      least_d;
  logic [3:0][25:0] magnitude;
  logic [3:0]       negative;

  assign least_in_one = minimum_d_reached[1] && (!minimum_d_reached[0] || minimum_d[0][1] < minimum_d[0][0]);
  assign least_d = least_in_one ? minimum_d[0][1] : minimum_d[0][0];
  assign magnitude[0] = minimum_e - least_d;
  assign magnitude[1] = minimum_f - least_d;
  assign negative[0] = minimum_negative_i;
  assign negative[1] = minimum_negative_q;
  assign negative[2] = least_in_one;
  assign magnitude[2] = (least_in_one ? minimum_d[0][0] : minimum_d[0][1]) - least_d;
  assign negative[3] = minimum_d[1][0] != least_d;
  assign magnitude[3] = (negative[3] ? minimum_d[1][0] : minimum_d[1][1]) - least_d;

  logic             difference_valid;
  logic [3:0][25:0] difference_magnitude;
  logic [3:0]       difference_negative;
  logic [5:0]       difference_csi;
  logic [7:0]       difference_csi_triple;
  logic             difference_bank;
  logic             difference_last;
  logic             difference_nuc;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= minimum_valid;
    end
  end

  // difference registers
  always_ff @(posedge core_clk) begin
    if (minimum_valid) begin
      difference_magnitude <= magnitude;
      difference_negative <= negative;
      difference_csi <= minimum_csi;
      difference_csi_triple <= {2'b0, minimum_csi} + {1'b0, minimum_csi, 1'b0};
      difference_bank <= minimum_bank;
      difference_last <= minimum_last;
      difference_nuc <= minimum_nuc;
    end
  end

  // csi weighting, one llr a cycle
  // the engine spaces core cells by their llr count, so a cell is always
  // weighted before the differences of the next one arrive
  logic       weighting;
  logic [1:0] weighting_index;
  logic [1:0] index;
  logic [1:0] final_index;
  logic [5:0] llr;

  assign index = weighting ? weighting_index : 2'd0;
  assign final_index = difference_nuc ? 2'd3 : 2'd1;

  ldm_llr_weight #(
    .LLRS (1)
  ) u_weight (
    .magnitude  (difference_magnitude[index]),
    .negative   (difference_negative[index]),
    .csi        (difference_csi),
    .csi_triple (difference_csi_triple),
    .shift      (core_shift[difference_bank]),
    .llr        (llr)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      weighting <= 1'b0;
      weighting_index <= 2'd0;
      core_weighted_valid <= 1'b0;
    end else begin
      core_weighted_valid <= 1'b0;
      if (difference_valid || weighting) begin
        if (index == final_index) begin
          weighting <= 1'b0;
          weighting_index <= 2'd0;
          core_weighted_valid <= 1'b1;
        end else begin
          weighting <= 1'b1;
          weighting_index <= index + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (difference_valid || weighting) begin
      core_weighted_llr[index] <= llr;
    end
    core_weighted_nuc <= difference_nuc;
    core_weighted_last <= difference_last;
    core_weighted_bank <= difference_bank;
  end

endmodule
