module ldm_config_bridge
  import ldm_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic                      apply_request,
  input  logic [CFG_WORDS*24-1:0]   staging_words,
  output logic                      apply_acknowledge,
  output logic                      applied,
  output logic                      mark_error_seen,

  input  logic                      cfg_ready,
  input  logic                      mark_error,
  output logic                      cfg_valid,
  output logic [4:0]                cfg_addr,
  output logic [23:0]               cfg_data,

  output logic                      order_write,
  output logic [4:0]                order_index,
  output logic                      order_bank
);

  localparam int CHECK_CYCLES = 3;

  typedef enum logic [1:0] {
    IDLE,
    COPY,
    CHECK,
    ACKNOWLEDGE
  } bridge_state_t;

  bridge_state_t state;
  logic          request_seen;
  logic [4:0]    word_index;
  logic [1:0]    check_count;
  logic          load;
  logic [23:0]   selected_word;

  ldm_sync u_request_sync (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .data_in(apply_request),
    .data_out(request_seen)
  );

  always_comb begin
    selected_word = '0;
    for (int k = 0; k < CFG_WORDS; k++) begin
      if (word_index == 5'(k)) begin
        selected_word = selected_word | staging_words[k*24 +: 24];
      end
    end
  end

  assign load = state == CHECK && request_seen && check_count == 2'(CHECK_CYCLES - 1);

  // copy and load
  // the staging words are read straight from the hclk domain, where they are held while the request is high.
  // the load word waits until the request has been seen high for three more cycles, so that a fabric reset
  // that cleared the words during the copy is always noticed first.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      word_index <= '0;
      check_count <= '0;
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
      order_write <= 1'b0;
      order_index <= '0;
      order_bank <= 1'b1;
      apply_acknowledge <= 1'b0;
      applied <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      order_write <= 1'b0;

      case (state)
        IDLE: begin
          if (request_seen && cfg_ready) begin
            state <= COPY;
            word_index <= word_index + 5'd1;
            cfg_valid <= 1'b1;
            cfg_addr <= word_index;
            cfg_data <= selected_word;
            order_write <= 1'b1;
            order_index <= '0;
          end
        end

        COPY: begin
          if (!request_seen) begin
            state <= IDLE;
            word_index <= '0;
          end else begin
            cfg_valid <= 1'b1;
            cfg_addr <= word_index;
            cfg_data <= selected_word;
            order_write <= 1'b1;
            order_index <= word_index;
            if (word_index == 5'(CFG_WORDS - 1)) begin
              state <= CHECK;
              word_index <= '0;
              check_count <= '0;
            end else begin
              word_index <= word_index + 5'd1;
            end
          end
        end

        CHECK: begin
          if (!request_seen) begin
            state <= IDLE;
          end else if (load) begin
            state <= ACKNOWLEDGE;
            cfg_valid <= 1'b1;
            cfg_addr <= CFG_LOAD;
            cfg_data <= '0;
            order_bank <= !order_bank;
            apply_acknowledge <= 1'b1;
            applied <= 1'b1;
          end else begin
            check_count <= check_count + 2'd1;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_seen) begin
            state <= IDLE;
            apply_acknowledge <= 1'b0;
          end
        end

      endcase
    end
  end

  // mark error flag
  // a pulse in the cycle of a load is kept, so it is reported against the new settings
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mark_error_seen <= 1'b0;
    end else if (mark_error) begin
      mark_error_seen <= 1'b1;
    end else if (load) begin
      mark_error_seen <= 1'b0;
    end
  end

endmodule
