module ldm_distance_engine
  import ldm_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,

  input  logic                               core_cell_valid,
  output logic                               core_cell_ready,
  input  logic [11:0]                        core_cell_i,
  input  logic [11:0]                        core_cell_q,
  input  logic [5:0]                         core_cell_csi,
  input  logic                               core_cell_bank,
  input  logic                               core_cell_last,

  input  logic                               enh_cell_valid,
  output logic                               enh_cell_ready,
  input  logic [11:0]                        enh_cell_i,
  input  logic [11:0]                        enh_cell_q,
  input  logic [5:0]                         enh_cell_csi,
  input  logic                               enh_cell_bank,
  input  logic                               enh_cell_last,

  input  logic [1:0][3:0][23:0]              core_points,
  input  logic [1:0][15:0][23:0]             enh_points,
  input  logic [1:0]                         core_mod,
  input  logic [1:0][1:0]                    enh_mod,

  input  logic                               core_beat_freed,
  input  logic                               enh_beat_freed,

  output logic [DISTANCE_UNITS-1:0][25:0]    distance_d,
  output logic [DISTANCE_UNITS-1:0][25:0]    distance_e,
  output logic [DISTANCE_UNITS-1:0][25:0]    distance_f,
  output logic [3:0]                         distance_position,

  output logic [DISTANCE_UNITS-1:0]          core_lanes,
  output logic                               core_first,
  output logic                               core_final,
  output logic                               core_negative_i,
  output logic                               core_negative_q,
  output logic [5:0]                         core_csi,
  output logic                               core_bank,
  output logic                               core_last,
  output logic                               core_nuc,

  output logic [DISTANCE_UNITS-1:0]          enh_lanes,
  output logic                               enh_first,
  output logic                               enh_final,
  output logic                               enh_negative_i,
  output logic                               enh_negative_q,
  output logic [5:0]                         enh_csi,
  output logic                               enh_bank,
  output logic                               enh_last,
  output logic [1:0]                         enh_order
);

  localparam logic [4:0] UNITS = 5'(DISTANCE_UNITS);
  localparam logic [1:0] BEATS_STORED = 2'd3;

  // shape of the cells at the stream heads
  logic       core_head_nuc;
  logic [4:0] core_slots;
  logic       core_fits;
  logic [1:0] enh_head_order;
  logic [4:0] enh_slots;

  assign core_head_nuc = core_mod[core_cell_bank];
  assign core_slots = core_head_nuc ? 5'd4 : 5'd1;
  assign core_fits = core_slots <= UNITS;

  always_comb begin
    case (enh_mod[enh_cell_bank])
      2'd0: enh_head_order = 2'd0;
      2'd1: enh_head_order = 2'd1;
      default: enh_head_order = 2'd2;
    endcase
  end

  always_comb begin
    case (enh_head_order)
      2'd0: enh_slots = 5'd1;
      2'd1: enh_slots = 5'd4;
      default: enh_slots = 5'd16;
    endcase
  end

  logic       busy;
  logic       busy_enh;
  logic [4:0] remaining;
  logic       last_enh;
  logic [1:0] core_pause;
  logic [3:0] issue_count;
  logic [3:0] position;
  logic [1:0] core_credit;
  logic [1:0] enh_credit;
  logic [1:0] core_fill;
  logic [1:0] enh_fill;

  // tail of the cell in progress
  logic [4:0] tail_lanes;
  logic       tail_done;

  assign tail_done = busy && remaining <= UNITS;
  assign tail_lanes = !busy ? 5'd0 : tail_done ? remaining : UNITS;

  // packer room
  // a cell that opens a beat takes one of the credits, and a cell that joins
  // the open beat needs none, because that beat is already counted
  logic core_room;
  logic enh_room;

  assign core_room = core_fill != 2'd0 || core_credit != 2'd0;
  assign enh_room = enh_fill != 2'd0 || enh_credit != 2'd0;

  // start decisions
  // core cells start at lane 0 only, and an enhanced cell may follow them in
  // the same cycle. a new core cell waits until the llrs of the last one have
  // had their cycles, because the core demapper weights one llr a cycle
  logic       core_can;
  logic       enh_can;
  logic       core_start;
  logic [4:0] core_new_lanes;
  logic [4:0] enh_offset;
  logic [4:0] enh_space;
  logic       enh_start;
  logic       enh_fits;
  logic [4:0] enh_new_lanes;

  assign core_can = !busy && core_cell_valid && core_room && core_pause == 2'd0;
  assign enh_can = (!busy || (tail_done && !busy_enh)) && enh_cell_valid && enh_room;
  assign core_start = core_can && (last_enh || !enh_can);
  assign core_new_lanes = !core_start ? 5'd0 : core_fits ? core_slots : UNITS;
  assign enh_offset = tail_lanes + core_new_lanes;
  assign enh_space = UNITS - enh_offset;
  assign enh_start = enh_can && enh_offset < UNITS;
  assign enh_fits = enh_slots <= enh_space;
  assign enh_new_lanes = !enh_start ? 5'd0 : enh_fits ? enh_slots : enh_space;

  // a cell is taken in the cycle of its last slot
  assign core_cell_ready = (tail_done && !busy_enh) || (core_start && core_fits);
  assign enh_cell_ready = (tail_done && busy_enh) || (enh_start && enh_fits);

  // lanes of each layer this cycle
  logic [4:0] core_count;
  logic [4:0] enh_count;
  logic [4:0] enh_end;

  assign core_count = (busy && !busy_enh) ? tail_lanes : core_new_lanes;
  assign enh_count = (busy && busy_enh) ? tail_lanes : enh_new_lanes;
  assign enh_end = core_count + enh_count;

  // issue state
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      busy_enh <= 1'b0;
      remaining <= 5'd0;
      last_enh <= 1'b0;
      core_pause <= 2'd0;
      issue_count <= 4'd0;
    end else begin
      if (busy && !tail_done) begin
        remaining <= remaining - UNITS;
      end else if (core_start && !core_fits) begin
        busy <= 1'b1;
        busy_enh <= 1'b0;
        remaining <= core_slots - UNITS;
      end else if (enh_start && !enh_fits) begin
        busy <= 1'b1;
        busy_enh <= 1'b1;
        remaining <= enh_slots - enh_space;
      end else begin
        busy <= 1'b0;
      end

      if (enh_start) begin
        last_enh <= 1'b1;
      end else if (core_start) begin
        last_enh <= 1'b0;
      end

      if (core_cell_ready) begin
        core_pause <= core_head_nuc ? 2'd3 : 2'd1;
      end else if (core_pause != 2'd0) begin
        core_pause <= core_pause - 2'd1;
      end
      // the slot position stands still while no lane is in use, so idle
      // units see the same point and do not toggle
      if (core_count != 5'd0 || enh_count != 5'd0) begin
        issue_count <= issue_count + 4'd1;
      end
    end
  end

  // beat credits and open beat fill
  logic       core_open;
  logic       enh_open;
  logic [1:0] core_fill_mask;
  logic [1:0] enh_fill_mask;

  assign core_open = core_start && core_fill == 2'd0;
  assign enh_open = enh_start && enh_fill == 2'd0;
  assign core_fill_mask = core_head_nuc ? 2'b01 : 2'b11;

  always_comb begin
    case (enh_head_order)
      2'd0: enh_fill_mask = 2'b11;
      2'd1: enh_fill_mask = 2'b01;
      default: enh_fill_mask = 2'b00;
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_credit <= BEATS_STORED;
      enh_credit <= BEATS_STORED;
      core_fill <= 2'd0;
      enh_fill <= 2'd0;
    end else begin
      core_credit <= core_credit - 2'(core_open) + 2'(core_beat_freed);
      enh_credit <= enh_credit - 2'(enh_open) + 2'(enh_beat_freed);
      if (core_start) begin
        core_fill <= core_cell_last ? 2'd0 : (core_fill + 2'd1) & core_fill_mask;
      end
      if (enh_start) begin
        enh_fill <= enh_cell_last ? 2'd0 : (enh_fill + 2'd1) & enh_fill_mask;
      end
    end
  end

  // folded cells
  logic [11:0] core_magnitude_i;
  logic [11:0] core_magnitude_q;
  logic [11:0] enh_magnitude_i;
  logic [11:0] enh_magnitude_q;

  assign core_magnitude_i = core_cell_i[11] ? -core_cell_i : core_cell_i;
  assign core_magnitude_q = core_cell_q[11] ? -core_cell_q : core_cell_q;
  assign enh_magnitude_i = enh_cell_i[11] ? -enh_cell_i : enh_cell_i;
  assign enh_magnitude_q = enh_cell_q[11] ? -enh_cell_q : enh_cell_q;

  // points of the banks in use
  logic [3:0][23:0]  core_bank_points;
  logic [15:0][23:0] enh_bank_points;

  assign core_bank_points = core_points[core_cell_bank];
  assign enh_bank_points = enh_points[enh_cell_bank];

  // lanes and units
  // slot k of a cell of n points is its position modulo n, so lane l
  // always carries the same low label bits when the unit count divides 16
  assign position = 4'(issue_count * UNITS);

  logic [DISTANCE_UNITS-1:0] lane_core;
  logic [DISTANCE_UNITS-1:0] lane_enh;

  for (genvar l = 0; l < DISTANCE_UNITS; l++) begin : g_lane
    logic [3:0]  slot;
    logic [1:0]  core_index;
    logic [3:0]  enh_index;
    logic [23:0] core_point;
    logic [23:0] enh_point;
    logic [11:0] magnitude_i;
    logic [11:0] magnitude_q;
    logic [23:0] point;

    assign lane_core[l] = 5'(l) < core_count;
    assign lane_enh[l] = 5'(l) >= core_count && 5'(l) < enh_end;

    assign slot = position + 4'(l);
    assign core_index = core_head_nuc ? slot[1:0] : 2'd0;

    always_comb begin
      case (enh_head_order)
        2'd0: enh_index = 4'd0;
        2'd1: enh_index = {2'd0, slot[1:0]};
        default: enh_index = slot;
      endcase
    end

    assign core_point = core_bank_points[core_index];
    assign enh_point = enh_bank_points[enh_index];
    assign magnitude_i = lane_core[l] ? core_magnitude_i : enh_magnitude_i;
    assign magnitude_q = lane_core[l] ? core_magnitude_q : enh_magnitude_q;
    assign point = lane_core[l] ? core_point : enh_point;

    ldm_distance_unit u_unit (
      .core_clk    (core_clk),
      .magnitude_i (magnitude_i),
      .magnitude_q (magnitude_q),
      .point_x     (point[23:12]),
      .point_y     (point[11:0]),
      .distance_d  (distance_d[l]),
      .distance_e  (distance_e[l]),
      .distance_f  (distance_f[l])
    );
  end

  // tags travel beside the two unit stages
  logic [DISTANCE_UNITS-1:0] stage_core_lanes;
  logic                      stage_core_first;
  logic                      stage_core_final;
  logic [DISTANCE_UNITS-1:0] stage_enh_lanes;
  logic                      stage_enh_first;
  logic                      stage_enh_final;
  logic [3:0]                stage_position;
  logic                      stage_core_negative_i;
  logic                      stage_core_negative_q;
  logic [5:0]                stage_core_csi;
  logic                      stage_core_bank;
  logic                      stage_core_last;
  logic                      stage_core_nuc;
  logic                      stage_enh_negative_i;
  logic                      stage_enh_negative_q;
  logic [5:0]                stage_enh_csi;
  logic                      stage_enh_bank;
  logic                      stage_enh_last;
  logic [1:0]                stage_enh_order;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_core_lanes <= '0;
      stage_core_first <= 1'b0;
      stage_core_final <= 1'b0;
      stage_enh_lanes <= '0;
      stage_enh_first <= 1'b0;
      stage_enh_final <= 1'b0;
      core_lanes <= '0;
      core_first <= 1'b0;
      core_final <= 1'b0;
      enh_lanes <= '0;
      enh_first <= 1'b0;
      enh_final <= 1'b0;
    end else begin
      stage_core_lanes <= lane_core;
      stage_core_first <= core_start;
      stage_core_final <= core_cell_ready;
      stage_enh_lanes <= lane_enh;
      stage_enh_first <= enh_start;
      stage_enh_final <= enh_cell_ready;
      core_lanes <= stage_core_lanes;
      core_first <= stage_core_first;
      core_final <= stage_core_final;
      enh_lanes <= stage_enh_lanes;
      enh_first <= stage_enh_first;
      enh_final <= stage_enh_final;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_position <= position;
    stage_core_negative_i <= core_cell_i[11];
    stage_core_negative_q <= core_cell_q[11];
    stage_core_csi <= core_cell_csi;
    stage_core_bank <= core_cell_bank;
    stage_core_last <= core_cell_last;
    stage_core_nuc <= core_head_nuc;
    stage_enh_negative_i <= enh_cell_i[11];
    stage_enh_negative_q <= enh_cell_q[11];
    stage_enh_csi <= enh_cell_csi;
    stage_enh_bank <= enh_cell_bank;
    stage_enh_last <= enh_cell_last;
    stage_enh_order <= enh_head_order;

    distance_position <= stage_position;
    core_negative_i <= stage_core_negative_i;
    core_negative_q <= stage_core_negative_q;
    core_csi <= stage_core_csi;
    core_bank <= stage_core_bank;
    core_last <= stage_core_last;
    core_nuc <= stage_core_nuc;
    enh_negative_i <= stage_enh_negative_i;
    enh_negative_q <= stage_enh_negative_q;
    enh_csi <= stage_enh_csi;
    enh_bank <= stage_enh_bank;
    enh_last <= stage_enh_last;
    enh_order <= stage_enh_order;
  end

endmodule
