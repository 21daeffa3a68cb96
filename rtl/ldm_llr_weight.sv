module ldm_llr_weight #(
  parameter int LLRS = 2
) (
  input  logic [LLRS-1:0][25:0] magnitude,
  input  logic [LLRS-1:0]       negative,
  input  logic [5:0]            csi,
  input  logic [7:0]            csi_triple,
  input  logic [4:0]            shift,
  output logic [LLRS-1:0][5:0]  llr
);

  // the magnitude is taken two bits at a time against multiples of the
  // csi, and the triple comes registered from the previous stage
  for (genvar n = 0; n < LLRS; n++) begin : g_llr
    logic [31:0] product;
    logic [4:0]  quotient;
    logic [36:0] above;
    logic [31:0] below;
    logic        overflow;
    logic        inexact;
    logic [5:0]  rounded;

    // magnitude times csi
    always_comb begin
      logic [7:0] digit_product;
      product = '0;
      for (int i = 0; i < 13; i++) begin
        case (magnitude[n][2 * i +: 2])
          2'd0: digit_product = 8'd0;
          2'd1: digit_product = {2'b0, csi};
          2'd2: digit_product = {1'b0, csi, 1'b0};
          default: digit_product = csi_triple;
        endcase
        product = product + (32'(digit_product) << (2 * i));
      end
    end

    // five quotient bits, and whether any bit is set above or below them
    always_comb begin
      logic [19:0] by_16;
      logic [11:0] by_8;
      logic [7:0]  by_4;
      logic [5:0]  by_2;
      by_16 = shift[4] ? {4'd0, product[31:16]} : product[19:0];
      by_8 = shift[3] ? by_16[19:8] : by_16[11:0];
      by_4 = shift[2] ? by_8[11:4] : by_8[7:0];
      by_2 = shift[1] ? by_4[7:2] : by_4[5:0];
      quotient = shift[0] ? by_2[5:1] : by_2[4:0];
    end

    always_comb begin
      logic seen;
      above = '0;
      seen = 1'b0;
      for (int i = 31; i >= 0; i--) begin
        seen = seen | product[i];
        above[i] = seen;
      end
      seen = 1'b0;
      for (int i = 0; i < 32; i++) begin
        below[i] = seen;
        seen = seen | product[i];
      end
    end

    // saturation
    // a negative llr is the floor of a negative quotient, so its magnitude
    // rounds up whenever set bits are shifted out
    assign overflow = above[6'(shift) + 6'd5];
    assign inexact = below[shift];
    assign rounded = {1'b0, quotient} + 6'(inexact);

    always_comb begin
      if (!negative[n]) begin
        llr[n] = overflow ? 6'd31 : {1'b0, quotient};
      end else if (overflow || rounded[5]) begin
        llr[n] = -6'd31;
      end else begin
        llr[n] = -rounded;
      end
    end
  end

endmodule
