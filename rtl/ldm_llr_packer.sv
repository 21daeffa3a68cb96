module ldm_llr_packer (
  input  logic            core_clk,
  input  logic            core_rst_n,

  input  logic            cell_valid,
  input  logic [5:0][5:0] cell_llr,
  input  logic [1:0]      cell_order,
  input  logic            cell_last,
  input  logic            cell_bank,

  output logic [47:0]     llr_data,
  output logic            llr_bank,
  output logic            llr_valid,
  input  logic            llr_ready,

  output logic            beat_freed
);

  logic [47:0] assembly_data;
  logic [1:0]  assembly_count;
  logic        assembly_bank;
  logic        assembly_complete;

  // lanes of the arriving cell
  logic [47:0] placed;
  logic [47:0] merged;
  logic        closes;

  always_comb begin
    case (cell_order)
      2'd0: placed = {36'd0, cell_llr[1:0]} << (12 * assembly_count);
      2'd1: placed = {24'd0, cell_llr[3:0]} << (24 * assembly_count[0]);
      default: placed = {12'd0, cell_llr};
    endcase
  end

  always_comb begin
    case (cell_order)
      2'd0: closes = cell_last || assembly_count == 2'd3;
      2'd1: closes = cell_last || assembly_count[0];
      default: closes = 1'b1;
    endcase
  end

  assign merged = (assembly_count == 2'd0) ? placed : assembly_data | placed;

  // a closed beat waits in the assembly register while the buffer is full,
  // and the engine's credits keep further cells away until it has moved on
  logic        skid_valid;
  logic [47:0] skid_data;
  logic        skid_bank;
  logic        push;
  logic [47:0] push_data;
  logic        push_bank;
  logic        output_free;

  assign push = !skid_valid && ((cell_valid && closes) || assembly_complete);
  assign push_data = assembly_complete ? assembly_data : merged;
  assign push_bank = assembly_complete ? assembly_bank : cell_bank;
  assign output_free = !llr_valid || llr_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      assembly_count <= 2'd0;
      assembly_complete <= 1'b0;
    end else if (cell_valid) begin
      assembly_count <= closes ? 2'd0 : assembly_count + 2'd1;
      assembly_complete <= closes && skid_valid;
    end else if (!skid_valid) begin
      assembly_complete <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cell_valid) begin
      assembly_data <= merged;
      assembly_bank <= cell_bank;
    end
  end

  // two-beat output buffer, the port ready only pops it
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      llr_valid <= 1'b0;
      llr_data <= 48'd0;
      llr_bank <= 1'b0;
      skid_valid <= 1'b0;
      beat_freed <= 1'b0;
    end else begin
      if (output_free) begin
        if (skid_valid) begin
          llr_data <= skid_data;
          llr_bank <= skid_bank;
        end else if (push) begin
          llr_data <= push_data;
          llr_bank <= push_bank;
        end
        llr_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
      beat_freed <= llr_valid && llr_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      skid_data <= push_data;
      skid_bank <= push_bank;
    end
  end

endmodule
