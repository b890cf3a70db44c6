module list_queue
  import binner_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_en,

  input  logic         write_pending,
  input  logic [3:0]   entry_valid,
  input  logic [223:0] entries,

  output logic         lst_valid,
  input  logic         lst_ready,
  output logic [127:0] lst_data,
  output logic [1:0]   beat_entries,
  output logic [1:0]   beat_links,

  output logic [4:0]   count,
  output logic [3:0]   arriving_count,
  output logic         empty
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [55:0]           raw [4];
  logic [55:0]           packed_entry [4];
  logic [55:0]           rotated [4];

  logic [INDEX_BITS-1:0] write_index;
  logic [DEPTH-1:0]      write_select;
  logic [3:0]            at_least;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-2:0] odd_row;
  logic [INDEX_BITS-2:0] even_row;
  logic [55:0]           odd_pick;
  logic [55:0]           even_pick;
  logic [55:0]           buffer_first;
  logic [55:0]           buffer_second;
  logic [55:0]           buffer [DEPTH];
  logic [DEPTH-1:0]      buffer_clock;
  logic [DEPTH-1:0]      buffer_write;

  logic [4:0]            arriving;
  logic [4:0]            count_hold;
  logic [4:0]            count_advance;
  logic [INDEX_BITS-1:0] write_index_next;
  logic [DEPTH-1:0]      write_select_next;
  logic [1:0]            beat_size;
  logic [55:0]           next_first;
  logic [55:0]           next_second;
  logic                  advance;

  logic [55:0]           first_entry;
  logic [55:0]           second_entry;
  logic                  second_present;
  logic [1:0]            link_count;
  logic                  output_clock;

  for (genvar index = 0; index < 4; index++) begin : g_raw
    assign raw[index] = entries[56*index +: 56];
  end

  // pack the valid entries to the front. a link entry is valid only with the
  // primitive entry of its slot
  assign packed_entry[0] = entry_valid[0] ? raw[0] : raw[2];
  assign packed_entry[1] = entry_valid[1] ? raw[1] : (entry_valid[0] ? raw[2] : raw[3]);
  assign packed_entry[2] = entry_valid[1] ? raw[2] : raw[3];
  assign packed_entry[3] = raw[3];

  // entry k of a cycle lands in a buffer slot congruent to write_index + k mod 4
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rotated[lane] = packed_entry[2'(lane - write_index[1:0])];
    end
  end

  // buffer, written through a one-hot copy of the write index so that the
  // late entry counts reach the clock gates in two levels
  assign at_least[0] = entry_valid[0] || entry_valid[2];
  assign at_least[1] = entry_valid[1] || entry_valid[3] || (entry_valid[0] && entry_valid[2]);
  assign at_least[2] = (entry_valid[1] && entry_valid[2]) || (entry_valid[0] && entry_valid[3]);
  assign at_least[3] = entry_valid[1] && entry_valid[3];

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      buffer_write[index] = 1'b0;
      for (int offset = 0; offset < 4; offset++) begin
        buffer_write[index] = buffer_write[index] || (write_select[(index + DEPTH - offset) % DEPTH] && at_least[offset]);
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_buffer
    clock_gate u_gate (
      .clk(clk),
      .enable(buffer_write[index]),
      .test_enable(test_en),
      .gated_clk(buffer_clock[index])
    );

    logic [55:0] stored;

    always_ff @(posedge buffer_clock[index]) begin
      stored <= rotated[index % 4];
    end

    assign buffer[index] = stored;
  end

  // next beat, from the buffer first and then from the incoming entries. the
  // late entry count only selects among values worked out for each count
  assign arriving[0] = !at_least[0];
  assign arriving[1] = at_least[0] && !at_least[1];
  assign arriving[2] = at_least[1] && !at_least[2];
  assign arriving[3] = at_least[2] && !at_least[3];
  assign arriving[4] = at_least[3];

  always_comb begin
    if (count >= 5'd2 || at_least[1] || (count == 5'd1 && at_least[0])) begin
      beat_size = 2'd2;
    end else if (count == 5'd1 || at_least[0]) begin
      beat_size = 2'd1;
    end else begin
      beat_size = 2'd0;
    end
  end

  always_comb begin
    count_hold = '0;
    count_advance = '0;
    write_index_next = '0;
    write_select_next = '0;
    for (int number = 0; number <= 4; number++) begin
      int total;
      total = int'(count) + number;
      if (arriving[number]) begin
        count_hold = count_hold | 5'(total);
        count_advance = count_advance | 5'(total >= 2 ? total - 2 : 0);
        write_index_next = write_index_next | wrap(write_index, number);
        write_select_next = write_select_next | rotate(write_select, number);
      end
    end
  end

  // the two entries at the read index lie in one even and one odd slot, and
  // each is picked from its half of the buffer
  assign odd_row = read_index[INDEX_BITS-1:1];
  assign even_row = read_index[0] ? next_row(odd_row) : odd_row;

  always_comb begin
    odd_pick = '0;
    even_pick = '0;
    for (int row = 0; row < DEPTH / 2; row++) begin
      if (int'(odd_row) == row) begin
        odd_pick = buffer[2*row+1];
      end
      if (int'(even_row) == row) begin
        even_pick = buffer[2*row];
      end
    end
  end
  assign buffer_first = read_index[0] ? odd_pick : even_pick;
  assign buffer_second = read_index[0] ? even_pick : odd_pick;
  assign next_first = count != 5'd0 ? buffer_first : packed_entry[0];

  always_comb begin
    if (count >= 5'd2) begin
      next_second = buffer_second;
    end else if (count == 5'd1) begin
      next_second = packed_entry[0];
    end else begin
      next_second = packed_entry[1];
    end
  end

  // lst_ready only chooses between holding and advancing
  assign advance = !lst_valid || lst_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      write_select <= DEPTH'(1);
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index_next;
      write_select <= write_select_next;
      if (advance) begin
        read_index <= wrap(read_index, int'(beat_size));
        count <= count_advance;
      end else begin
        count <= count_hold;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      lst_valid <= 1'b0;
    end else if (advance) begin
      lst_valid <= beat_size != 2'd0;
    end
  end

  // the output register loads through its clock gate, which keeps lst_ready
  // off the data muxes
  clock_gate u_output_gate (
    .clk(clk),
    .enable(advance && (lst_valid || count != 5'd0 || write_pending)),
    .test_enable(test_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    first_entry <= next_first;
    second_present <= beat_size == 2'd2;
    second_entry <= beat_size == 2'd2 ? next_second : 56'd0;
    link_count <= (next_first[55:54] == KIND_LINK) + (beat_size == 2'd2 && next_second[55:54] == KIND_LINK);
  end

  assign lst_data = {second_present, 7'd0, second_entry, 1'b1, 7'd0, first_entry};
  assign beat_entries = (lst_valid && lst_ready) ? {second_present, !second_present} : 2'd0;
  assign beat_links = (lst_valid && lst_ready) ? link_count : 2'd0;
  assign empty = count == 5'd0 && !lst_valid;
  assign arriving_count = at_least;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] select, input int step);
    logic [DEPTH-1:0] result;
    for (int index = 0; index < DEPTH; index++) begin
      result[(index + step) % DEPTH] = select[index];
    end
    return result;
  endfunction

  function automatic logic [INDEX_BITS-2:0] next_row(input logic [INDEX_BITS-2:0] row);
    return int'(row) + 1 >= DEPTH / 2 ? '0 : row + 1'b1;
  endfunction

  function automatic logic [INDEX_BITS-1:0] wrap(input logic [INDEX_BITS-1:0] index, input int step);
    int sum;
    sum = int'(index) + step;
    if (sum >= DEPTH) begin
      sum = sum - DEPTH;
    end
    return INDEX_BITS'(sum);
  endfunction

endmodule
