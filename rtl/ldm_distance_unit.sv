module ldm_distance_unit (
  input  logic        core_clk,
  input  logic [11:0] magnitude_i,
  input  logic [11:0] magnitude_q,
  input  logic [11:0] point_x,
  input  logic [11:0] point_y,
  output logic [25:0] distance_d,
  output logic [25:0] distance_e,
  output logic [25:0] distance_f
);

  // a square needs only the upper triangle of its partial products, so the
  // cross terms are folded into one row each and doubled by their position
  function automatic logic [25:0] square(input logic [12:0] value);
    logic [25:0] total;
    logic [25:0] row;
    total = '0;
    for (int i = 0; i < 13; i++) begin
      row = '0;
      row[2 * i] = value[i];
      for (int j = i + 1; j < 13; j++) begin
        row[i + j + 1] = value[i] & value[j];
      end
      total = total + row;
    end
    return total;
  endfunction

  logic [11:0] difference_i;
  logic [12:0] sum_i;
  logic [11:0] difference_q;
  logic [12:0] sum_q;

  // subtractions and sums
  always_ff @(posedge core_clk) begin
    difference_i <= (magnitude_i >= point_x) ? magnitude_i - point_x : point_x - magnitude_i;
    sum_i <= {1'b0, magnitude_i} + {1'b0, point_x};
    difference_q <= (magnitude_q >= point_y) ? magnitude_q - point_y : point_y - magnitude_q;
    sum_q <= {1'b0, magnitude_q} + {1'b0, point_y};
  end

  logic [25:0] square_difference_i;
  logic [25:0] square_sum_i;
  logic [25:0] square_difference_q;
  logic [25:0] square_sum_q;

  assign square_difference_i = square({1'b0, difference_i});
  assign square_sum_i = square(sum_i);
  assign square_difference_q = square({1'b0, difference_q});
  assign square_sum_q = square(sum_q);

  // squares and sums
  always_ff @(posedge core_clk) begin
    distance_d <= square_difference_i + square_difference_q;
    distance_e <= square_sum_i + square_difference_q;
    distance_f <= square_difference_i + square_sum_q;
  end

endmodule
