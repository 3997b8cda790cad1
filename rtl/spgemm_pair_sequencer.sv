module spgemm_pair_sequencer (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic [4:0]        rows,
  input  logic [4:0]        cols,
  input  logic [15:0][10:0] a_length,
  input  logic [15:0][10:0] b_length,

  input  logic              pair_end,
  input  logic              output_space,

  output logic              active,
  output logic [15:0]       a_nonempty,
  output logic [15:0]       b_nonempty,
  output logic [7:0]        pair_index,
  output logic              pair_running,
  output logic              pair_enter,
  output logic              empty_pair_emit,
  output logic              pair_closed,
  output logic [7:0]        closed_index
);

  logic [3:0] row;
  logic [3:0] col;
  logic [3:0] last_row;
  logic [3:0] last_col;
  logic       pair_nonempty;
  logic       advance;
  logic       last_pair;
  logic [3:0] next_row;
  logic [3:0] next_col;

  // fibers of the load that hold pairs
  always_ff @(posedge clk) begin
    if (start) begin
      for (int f = 0; f < 16; f++) begin
        a_nonempty[f] <= (5'(f) < rows) && (a_length[f] != '0);
        b_nonempty[f] <= (5'(f) < cols) && (b_length[f] != '0);
      end
      last_row <= 4'(rows - 5'd1);
      last_col <= 4'(cols - 5'd1);
    end
  end

  // row-major walk, one empty pair a cycle
  assign pair_index = {row, col};
  assign pair_running = active & pair_nonempty;
  assign empty_pair_emit = active & ~pair_nonempty & output_space;
  assign advance = pair_running ? pair_end : empty_pair_emit;
  assign last_pair = (row == last_row) & (col == last_col);
  assign next_row = (col == last_col) ? row + 4'd1 : row;
  assign next_col = (col == last_col) ? 4'd0 : col + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      pair_enter <= 1'b0;
    end else if (start) begin
      active     <= 1'b1;
      pair_enter <= 1'b1;
    end else begin
      pair_enter <= advance & ~last_pair;
      if (advance && last_pair) begin
        active <= 1'b0;
      end
    end
  end

  // the pair that ended in the previous cycle, for the fiber walkers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_closed <= 1'b0;
    end else begin
      pair_closed <= pair_running & pair_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_end) begin
      closed_index <= pair_index;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row           <= 4'd0;
      col           <= 4'd0;
      pair_nonempty <= (a_length[0] != '0) && (b_length[0] != '0);
    end else if (advance) begin
      row           <= next_row;
      col           <= next_col;
      pair_nonempty <= a_nonempty[next_row] & b_nonempty[next_col];
    end
  end

endmodule
