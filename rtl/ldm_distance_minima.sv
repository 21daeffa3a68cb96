module ldm_distance_minima
  import ldm_pkg::*;
#(
  parameter int LABEL_BITS = 4
) (
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic [DISTANCE_UNITS-1:0][25:0]  distance_d,
  input  logic [DISTANCE_UNITS-1:0][25:0]  distance_e,
  input  logic [DISTANCE_UNITS-1:0][25:0]  distance_f,
  input  logic [3:0]                       position,
  input  logic [DISTANCE_UNITS-1:0]        lanes,
  input  logic                             first,
  output logic [LABEL_BITS-1:0][1:0][25:0] minimum_d,
  output logic [1:0]                       minimum_d_reached,
  output logic [25:0]                      minimum_e,
  output logic [25:0]                      minimum_f
);

  localparam bit ALIGNED = (16 % DISTANCE_UNITS) == 0;
  localparam int LANE_BITS = $clog2(DISTANCE_UNITS);

  typedef struct packed {
    logic        reached;
    logic [25:0] value;
  } candidate_t;

  localparam candidate_t NONE = '0;

  function automatic candidate_t least(input candidate_t left, input candidate_t right);
    if (right.reached && (!left.reached || right.value < left.value)) begin
      return right;
    end
    return left;
  endfunction

  // unused entries hold NONE from the top, so their comparisons fold away
  function automatic candidate_t least_of_eight(input candidate_t [7:0] entry);
    candidate_t [3:0] pair;
    candidate_t [1:0] quad;
    for (int i = 0; i < 4; i++) begin
      pair[i] = least(entry[2 * i], entry[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = least(pair[2 * i], pair[2 * i + 1]);
    end
    return least(quad[0], quad[1]);
  endfunction

  // lane candidates and carried minima
  candidate_t [DISTANCE_UNITS-1:0] lane_d;
  candidate_t [DISTANCE_UNITS-1:0] lane_e;
  candidate_t [DISTANCE_UNITS-1:0] lane_f;

  for (genvar l = 0; l < DISTANCE_UNITS; l++) begin : g_lane
    assign lane_d[l] = {lanes[l], distance_d[l]};
    assign lane_e[l] = {lanes[l], distance_e[l]};
    assign lane_f[l] = {lanes[l], distance_f[l]};
  end

  logic [LABEL_BITS-1:0][1:0] reached_d;
  logic                       reached_e;
  logic                       reached_f;

  candidate_t [LABEL_BITS-1:0][1:0] carried_d;
  candidate_t                       carried_e;
  candidate_t                       carried_f;

  for (genvar j = 0; j < LABEL_BITS; j++) begin : g_carried
    for (genvar v = 0; v < 2; v++) begin : g_value
      assign carried_d[j][v] = {reached_d[j][v] && !first, minimum_d[j][v]};
    end
  end

  assign carried_e = {reached_e && !first, minimum_e};
  assign carried_f = {reached_f && !first, minimum_f};

  // mirrored distances
  candidate_t update_e;
  candidate_t update_f;

  always_comb begin
    candidate_t [7:0] entries_e;
    candidate_t [7:0] entries_f;
    entries_e = {8{NONE}};
    entries_f = {8{NONE}};
    for (int l = 0; l < DISTANCE_UNITS; l++) begin
      entries_e[l] = lane_e[l];
      entries_f[l] = lane_f[l];
    end
    entries_e[DISTANCE_UNITS] = carried_e;
    entries_f[DISTANCE_UNITS] = carried_f;
    update_e = least_of_eight(entries_e);
    update_f = least_of_eight(entries_f);
  end

  // distances by label bit
  candidate_t [LABEL_BITS-1:0][1:0] update_d;

  if (ALIGNED) begin : g_aligned
    // lane l carries label bits below LANE_BITS equal to l, and the upper
    // label bits of the slot position, which are the same for every lane
    candidate_t [LANE_BITS-1:0][1:0] group;

    for (genvar j = 0; j < LANE_BITS; j++) begin : g_lane_bit
      for (genvar v = 0; v < 2; v++) begin : g_value
        candidate_t [7:0] entries;

        always_comb begin
          entries = {8{NONE}};
          for (int l = 0; l < DISTANCE_UNITS; l++) begin
            if (((l >> j) & 1) == v) begin
              entries[((l >> (j + 1)) << j) | (l & ((1 << j) - 1))] = lane_d[l];
            end
          end
        end

        assign group[j][v] = least_of_eight(entries);

        if (j < LABEL_BITS) begin : g_update
          assign update_d[j][v] = least(carried_d[j][v], group[j][v]);
        end
      end
    end

    if (LABEL_BITS > LANE_BITS) begin : g_upper
      candidate_t all_lanes;

      assign all_lanes = least(group[LANE_BITS-1][0], group[LANE_BITS-1][1]);

      for (genvar j = LANE_BITS; j < LABEL_BITS; j++) begin : g_position_bit
        candidate_t merged;

        assign merged = least(carried_d[j][position[j]], all_lanes);
        assign update_d[j][0] = position[j] ? carried_d[j][0] : merged;
        assign update_d[j][1] = position[j] ? merged : carried_d[j][1];
      end
    end
  end else begin : g_general
    logic [DISTANCE_UNITS-1:0][LABEL_BITS-1:0] label;

    for (genvar l = 0; l < DISTANCE_UNITS; l++) begin : g_lane_label
      assign label[l] = LABEL_BITS'(position + 4'(l));
    end

    for (genvar j = 0; j < LABEL_BITS; j++) begin : g_label
      for (genvar v = 0; v < 2; v++) begin : g_value
        candidate_t [7:0] entries;

        always_comb begin
          entries = {8{NONE}};
          for (int l = 0; l < DISTANCE_UNITS; l++) begin
            entries[l] = {lane_d[l].reached && label[l][j] == 1'(v), lane_d[l].value};
          end
          entries[DISTANCE_UNITS] = carried_d[j][v];
        end

        assign update_d[j][v] = least_of_eight(entries);
      end
    end
  end

  // running minima, also the stage register
  logic [LABEL_BITS-1:0][1:0][25:0] update_value;
  logic [LABEL_BITS-1:0][1:0]       update_reached;

  for (genvar j = 0; j < LABEL_BITS; j++) begin : g_split
    for (genvar v = 0; v < 2; v++) begin : g_value
      assign update_value[j][v] = update_d[j][v].value;
      assign update_reached[j][v] = update_d[j][v].reached;
    end
  end

  always_ff @(posedge core_clk) begin
    minimum_d <= update_value;
    minimum_e <= update_e.value;
    minimum_f <= update_f.value;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reached_d <= '0;
      reached_e <= 1'b0;
      reached_f <= 1'b0;
    end else begin
      reached_d <= update_reached;
      reached_e <= update_e.reached;
      reached_f <= update_f.reached;
    end
  end

  assign minimum_d_reached = reached_d[0];

endmodule
