module bin_command (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_start,
  input  logic        flush_start,
  input  logic [23:0] head_base,
  input  logic [5:0]  grid_cols,
  input  logic [5:0]  grid_rows,
  input  logic        list_empty,
  input  logic        pipeline_empty,
  input  logic        flush_grant,

  output logic        hit_mode,
  output logic        flush_mode,
  output logic        clearing,
  output logic        chunks_open,
  output logic        busy,
  output logic        clear_done,
  output logic        flush_done,

  output logic [7:0]  flush_banks,
  output logic [7:0]  flush_slots,
  output logic [6:0]  flush_word,
  output logic        flush_half,

  output logic        sweep,
  output logic [6:0]  sweep_word,
  output logic [19:0] sweep_chunk,
  output logic [19:0] sweep_chunk_next,
  output logic [3:0]  sweep_chunk_low,
  output logic [5:0]  sweep_slot,
  output logic [5:0]  sweep_slot_next
);

  typedef enum logic [2:0] {
    NORMAL,
    CLEAR_DRAIN,
    CLEAR_SWEEP,
    FLUSH_ISSUE,
    FLUSH_DRAIN
  } state_t;

  state_t      state;
  logic        flush_eye;
  logic [4:0]  flush_row;
  logic [3:0]  flush_pair;
  logic [4:0]  flush_col;
  logic        pair;
  logic        row_end;
  logic        grid_end;
  logic [2:0]  first_bank;
  logic [2:0]  second_bank;
  logic        sweep_advance;
  logic [6:0]  sweep_next_word;

  state_t      state_next;

  // mode outputs straight from flops, since each fans out to every bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_mode <= 1'b1;
      flush_mode <= 1'b0;
      clearing <= 1'b0;
      sweep <= 1'b0;
    end else begin
      hit_mode <= state_next == NORMAL;
      flush_mode <= state_next == FLUSH_ISSUE;
      clearing <= state_next == CLEAR_DRAIN || state_next == CLEAR_SWEEP;
      sweep <= state_next == CLEAR_SWEEP;
    end
  end

  assign busy = !hit_mode;

  // flush walks the grid two columns at a time, which always fall in two banks
  assign flush_col = {flush_pair, 1'b0};
  assign pair = 6'(flush_col) + 6'd1 < grid_cols;
  assign row_end = 6'(flush_col) + 6'd2 >= grid_cols;
  assign grid_end = row_end && 6'(flush_row) + 6'd1 >= grid_rows && flush_eye;
  assign first_bank = flush_col[2:0];
  assign second_bank = flush_col[2:0] + 3'd1;
  assign flush_banks = (8'd1 << first_bank) | (pair ? 8'd1 << second_bank : 8'd0);
  assign flush_slots = pair ? 8'd1 << second_bank : 8'd0;
  assign flush_word = {flush_eye, flush_row, flush_col[4]};
  assign flush_half = flush_col[3];

  // clear values of word {eye, row, col[4]} start from chunk head_base + 16 word
  // and slot (8 row + 16 col[4]) mod 63, and each bank adds its column. the
  // slot is kept with its successor so that a bank adds mod 63 by a select
  assign sweep_chunk_next = sweep_chunk + 20'd1;

  always_comb begin
    state_next = state;
    if (clear_start) begin
      state_next = CLEAR_DRAIN;
    end else begin
      case (state)
        NORMAL: begin
          if (flush_start) begin
            state_next = FLUSH_ISSUE;
          end
        end
        CLEAR_DRAIN: begin
          if (list_empty) begin
            state_next = CLEAR_SWEEP;
          end
        end
        CLEAR_SWEEP: begin
          if (sweep_word == 7'd127) begin
            state_next = NORMAL;
          end
        end
        FLUSH_ISSUE: begin
          if (flush_grant && grid_end) begin
            state_next = FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (pipeline_empty && list_empty) begin
            state_next = NORMAL;
          end
        end
        default: begin
          state_next = NORMAL;
        end
      endcase
    end
  end

  // free chunks are taken only once a clear has ended since the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= NORMAL;
      clear_done <= 1'b0;
      flush_done <= 1'b0;
      chunks_open <= 1'b0;
    end else begin
      state <= state_next;
      clear_done <= state == CLEAR_SWEEP && state_next == NORMAL;
      flush_done <= state == FLUSH_DRAIN && state_next == NORMAL;
      if (state == CLEAR_SWEEP && state_next == NORMAL) begin
        chunks_open <= 1'b1;
      end
    end
  end

  // flush position
  always_ff @(posedge clk) begin
    if (state != FLUSH_ISSUE) begin
      flush_eye <= 1'b0;
      flush_row <= '0;
      flush_pair <= '0;
    end else if (flush_grant) begin
      if (row_end) begin
        flush_pair <= '0;
        if (6'(flush_row) + 6'd1 >= grid_rows) begin
          flush_row <= '0;
          flush_eye <= 1'b1;
        end else begin
          flush_row <= flush_row + 5'd1;
        end
      end else begin
        flush_pair <= flush_pair + 4'd1;
      end
    end
  end

  // sweep position. the banks load each word a cycle ahead of its write, and
  // the generator runs a word ahead of the write address
  assign sweep_advance = sweep || (state == CLEAR_DRAIN && list_empty);

  always_ff @(posedge clk) begin
    if (!clearing) begin
      sweep_word <= '0;
      sweep_next_word <= '0;
      sweep_chunk <= head_base[23:4];
      sweep_chunk_low <= head_base[3:0];
      sweep_slot <= 6'd0;
      sweep_slot_next <= 6'd1;
    end else if (sweep_advance) begin
      sweep_word <= sweep_next_word;
      sweep_next_word <= sweep_next_word + 7'd1;
      sweep_chunk <= sweep_chunk + 20'd1;
      if (sweep_next_word[5:0] == 6'd63) begin
        sweep_slot <= 6'd0;
        sweep_slot_next <= 6'd1;
      end else if (!sweep_next_word[0]) begin
        sweep_slot <= add_mod63(sweep_slot, 6'd16);
        sweep_slot_next <= add_mod63(sweep_slot, 6'd16) + 6'd1;
      end else begin
        sweep_slot <= add_mod63(sweep_slot, 6'd55);
        sweep_slot_next <= add_mod63(sweep_slot, 6'd55) + 6'd1;
      end
    end
  end

  function automatic logic [5:0] add_mod63(input logic [5:0] value, input logic [5:0] step);
    logic [6:0] sum;
    sum = value + step;
    if (sum >= 7'd63) begin
      sum = sum - 7'd63;
    end
    return sum[5:0];
  endfunction

endmodule
